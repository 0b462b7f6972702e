#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# REFERENCE_RTL and CANDIDATE_RTL name two RTL folders laid out like rtl/. Both are
# synthesized by synth.tcl with the project's constraints, and the two netlists must be
# proved equal register by register.
top=${TOP:-cfu}
reference_rtl=$(cd "${REFERENCE_RTL:?REFERENCE_RTL must name an RTL folder}" && pwd)
candidate_rtl=$(cd "${CANDIDATE_RTL:?CANDIDATE_RTL must name an RTL folder}" && pwd)
threads=${THREADS:-4}
wall=${EQ_WALL_S:-600}
build=${BUILD_DIR:-$root/build/pair-equivalence}
mkdir -p "$build"
build=$(realpath "$build")

case $top in
  cfu) lanes=8 ;;
  cfu_lanes4) lanes=4 ;;
  *) echo "pair_equivalence: no top named $top"; exit 1 ;;
esac

# SYNTHESIS
for side in reference candidate; do
  if [ "$side" = reference ]; then
    source_rtl=$reference_rtl
  else
    source_rtl=$candidate_rtl
  fi
  tree=$build/$side
  rm -rf "$tree" && mkdir -p "$tree/tools" "$tree/reports"
  cp -r "$source_rtl" "$tree/rtl"
  cp -r "$root/constraints" "$tree/constraints"
  cp "$root/tools/synth.tcl" "$tree/tools/synth.tcl"
  top_words=()
  if [ "$top" != cfu ]; then
    top_words=("$top" "$tree/rtl/lanes4/$top.sv")
  fi
  gatesyn --run-record "$tree/reports/synth_run.json" "$tree/tools/synth.tcl" \
    "$lanes" "$tree/netlist.v" "$tree/reports" "$tree/stages" "$threads" "${top_words[@]}" \
    > "$tree/reports/synth.log" 2>&1
  status=$?
  grep -h "\[FLOW-040\]" "$tree/reports/synth.log" | sed "s/^/$side: /"
  if [ "$status" -ne 0 ]; then
    tail -8 "$tree/reports/synth.log"
    echo "pair_equivalence: FAIL: synthesis of the $side exited $status"
    exit 1
  fi
done

if cmp -s "$build/reference/netlist.v" "$build/candidate/netlist.v"; then
  echo "pair_equivalence: the two netlists are identical byte for byte"
else
  echo "pair_equivalence: the two netlists differ in text"
fi

# EQUIVALENCE
# Registers keep their RTL names in both netlists, so they are paired one to one. eqcheck
# refuses links and inputs in its own folder, so the job runs in the real folder with its
# inputs one folder below.
library_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries="'$library_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib', \
'$library_folder/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz', \
'$library_folder/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz', \
'$library_folder/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz', \
'$library_folder/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz', \
'$library_folder/fakeram_256x64.lib'"
job=$build/eqcheck
rm -rf "$job" && mkdir -p "$job/in"
cp "$build/reference/netlist.v" "$job/in/reference.v"
cp "$build/candidate/netlist.v" "$job/in/candidate.v"
cat > "$job/job.yaml" <<EOF
input_paths: ['in/reference.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
mode: strict
clock: ['clk', 'cfg_clk']
control_rule: off
budget_wall_s: $wall
report_json: 'eqcheck.json'
threads: $threads
EOF

cd "$job" || exit 1
start=$(date +%s)
timeout -k 30 $((wall + 120)) eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
tail -6 eqcheck.log
echo "pair_equivalence: eqcheck exit $status in $(( $(date +%s) - start )) s, $top, $reference_rtl against $candidate_rtl"
exit $status
