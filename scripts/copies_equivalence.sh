#!/usr/bin/env bash
# Run as: scripts/copies_equivalence.sh FINAL.v MERGED.v WORK_DIR LIBERTY...
# Sequential equivalence of the final netlist, with its flop copies, and the same netlist
# with the copies merged back. Both are cut to the region that the copies touch, after a
# check that they match instance by instance outside it. scan_en is held low and every
# flop starts at 0.
set -euo pipefail
final=$1
merged=$2
work=$3
shift 3
libs=("$@")
here=$(cd "$(dirname "$0")" && pwd)

for file in "$final" "$merged" "${libs[@]}"; do
  test -s "$file" || { echo "copies_equivalence: FAIL: $file is missing or empty"; exit 1; }
done
mkdir -p "$work"
rm -f "$work"/miter.aig "$work"/prove.log

# REGION
python3 "$here/copy_region.py" "$final" "$merged" "$work/final_region.v" "$work/merged_region.v" --tie scan_en=0 \
  --box fakeram_256x64 --box ICGx8DC_ASAP7_75t_L --box ICGx4DC_ASAP7_75t_L --box ICGx2_ASAP7_75t_L --box ICGx1_ASAP7_75t_L

# MITER
{
  for lib in "${libs[@]}"; do
    case $lib in
      *fakeram*) ;;
      *) echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib" ;;
    esac
  done
  cat <<EOS
read_verilog $work/final_region.v
rename region copies
read_verilog $work/merged_region.v
rename region merged
hierarchy -check
flatten -noscopeinfo
miter -equiv -flatten copies merged miter
hierarchy -top miter
async2sync
dffunmap
techmap
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -zinit $work/miter.aig
EOS
} > "$work/miter.ys"
TMPDIR=/tmp yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null
test -s "$work/miter.aig" || { echo "copies_equivalence: FAIL: no miter written"; exit 1; }

# PROOF
# Only the prover's line for a proved miter passes.
timeout 600 yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove" > "$work/prove.log" 2>&1 || true
tail -3 "$work/prove.log"
if grep -q "Networks are equivalent" "$work/prove.log"; then
  echo "copies_equivalence: pass"
  exit 0
fi
echo "copies_equivalence: FAIL: the miter was not proved (see $work/prove.log)"
exit 1
