#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_engine}
cases=${CASES_DIR:-$root/tests/cases}
lanes_list=${LANES_LIST:-"8 4"}

if [ ! -f "$cases/manifest.txt" ]; then
  echo "engine bench: no cases in $cases" >&2
  exit 1
fi

sources=(
  "$root/tests/unit/engine/engine_tb.sv"
  "$root/tb/fakeram_256x64.sv"
  "$root/tests/unit/store/ICGx2_ASAP7_75t_L.sv"
  "$root/tests/unit/store/ICGx8DC_ASAP7_75t_L.sv"
)
for module in cfu_engine cfu_sequencer cfu_lane cfu_tree_node cfu_accumulator cfu_row_tail \
              cfu_writeback cfu_channel_regs cfu_delay cfu_fp_add cfu_fp_mul cfu_rsqrt \
              cfu_rsqrt_seed cfu_clock_gate; do
  sources+=("$root/rtl/$module.sv")
done

status=0
for lanes in $lanes_list; do
  dir="$build/lanes$lanes"
  mkdir -p "$dir"
  verilator --binary --timing --assert -j "${THREADS:-8}" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -GLANES="$lanes" \
    --top-module engine_tb -Mdir "$dir" -o engine_tb "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }
  if ! "$dir/engine_tb" +cases="$cases" +verilator+rand+reset+2 | tee "$dir/run.log"; then
    status=1
  fi
  grep -q "^0 failed\|, 0 failed$" "$dir/run.log" || status=1
done
exit $status
