#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# TOP names the top under test, CANDIDATE_RTL a changed copy of the reference RTL laid out
# the same way. REFERENCE_RTL, TB_DIR and CASES_DIR default to rtl/, tb/ and tests/cases.
top=${TOP:-cfu}
reference=$(cd "${REFERENCE_RTL:-$root/rtl}" && pwd)
candidate=${CANDIDATE_RTL:?CANDIDATE_RTL must name a changed copy of the reference RTL}
candidate=$(cd "$candidate" && pwd)
tb=$(cd "${TB_DIR:-$root/tb}" && pwd)
cases=$(cd "${CASES_DIR:-$root/tests/cases}" && pwd)
build=${BUILD_DIR:-$root/build/stream-compare}
mkdir -p "$build"
build=$(cd "$build" && pwd)

if [ "$top" = cfu ]; then
  design="$root/design.json"
else
  design="$root/designs/$top.json"
fi

# FILE LISTS
list_files() {
  ls "$1"/*.sv
  if [ "$top" != cfu ]; then
    echo "$1/lanes4/$top.sv"
  fi
  echo "$tb/fakeram_256x64.sv"
  echo "$root/tests/unit/store/ICGx2_ASAP7_75t_L.sv"
  echo "$root/tests/unit/store/ICGx8DC_ASAP7_75t_L.sv"
  echo "$root/tests/unit/store/TIEHIx1_ASAP7_75t_L.sv"
  echo "$root/tests/unit/store/TIELOx1_ASAP7_75t_L.sv"
  echo "$tb/cfu_tb_model.sv"
  echo "$tb/cfu_tb.sv"
  echo "$tb/cfu_stream_probe.sv"
}

list_files "$reference" > "$build/reference.f"
list_files "$candidate" > "$build/candidate.f"

# RUNS
# Every run of the sign-off bench, unless RUNS gives others (one run a line).
if [ -n "${RUNS:-}" ]; then
  runs=$RUNS
else
  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

# The bench opens tests/cases/ from the folder it runs in.
mkdir -p "$build/bench/tests"
ln -sfn "$cases" "$build/bench/tests/cases"
cd "$build/bench"
status=0
while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  read -r -a plusargs <<< "$run"
  for side in reference candidate; do
    # A failing candidate run is still compared, up to where its streams part.
    timeout 900 poppy sim -f "$build/$side.f" --top cfu_tb --top cfu_stream_probe -D CFU_DUT="$top" \
      --threads 2 --build-threads 2 --seed 1 "${plusargs[@]}" +period_ns=0.833 > "$build/$name.$side.log" 2>&1 || true
  done
  if ! python3 "$root/scripts/compare_streams.py" --name "$name" "$build/$name.reference.log" "$build/$name.candidate.log"; then
    status=1
  fi
done <<< "$runs"
exit $status
