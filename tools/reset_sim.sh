#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/reset_sim}
# SOURCE_ROOT names a patched copy of rtl/, tb/ and tests/ (a metal-only change's, say).
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd)
# TOP names the top under test, which the bench instantiates by its define CFU_DUT.
top=${TOP:-cfu}
mkdir -p "$build"

files="$build/files.f"
{
  ls "$source_root"/rtl/*.sv
  if [ "$top" != cfu ]; then
    echo "$source_root/rtl/lanes4/$top.sv"
  fi
  echo "$source_root/tb/fakeram_256x64.sv"
  echo "$source_root/tests/unit/store/ICGx2_ASAP7_75t_L.sv"
  echo "$source_root/tests/unit/store/ICGx8DC_ASAP7_75t_L.sv"
  echo "$source_root/tests/unit/store/TIEHIx1_ASAP7_75t_L.sv"
  echo "$source_root/tests/unit/store/TIELOx1_ASAP7_75t_L.sv"
  echo "$source_root/tests/reset/cfu_reset_tb.sv"
} > "$files"

cd "$root"
# Extra arguments go to the simulator (+reset_ns=0.8 shortens both resets).
# The design's assertions may repeat every cycle while its state is unknown,
# so the log is cut at a few megabytes.
set +o pipefail
timeout 600 poppy sim -f "$files" --top cfu_reset_tb -D CFU_DUT="$top" "$@" 2>&1 | head -c 4000000 > "$build/run.log"
status=${PIPESTATUS[0]}
set -o pipefail
grep -v "concurrent assertion failed\|^ *Time:" "$build/run.log" | head -40

if [ "$status" -ne 0 ]; then
  echo "reset_sim: the simulator exited with $status"
  exit 1
fi
if ! grep -q "^RESET SIM PASS" "$build/run.log"; then
  echo "reset_sim: no pass line in $build/run.log"
  exit 1
fi
