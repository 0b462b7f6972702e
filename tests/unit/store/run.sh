#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${STORE_BENCH_DIR:-$repo/build/unit/store}
seeds=${STORE_BENCH_SEEDS:-"1 2"}
jobs=${STORE_BENCH_JOBS:-4}
mkdir -p "$work"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2 (see $3)"
  fi
}

models=("$here/ICGx8DC_ASAP7_75t_L.sv" "$here/ICGx2_ASAP7_75t_L.sv" "$here/TIEHIx1_ASAP7_75t_L.sv"
        "$here/TIELOx1_ASAP7_75t_L.sv" "$repo/tb/fakeram_256x64.sv")
own_rtl=(cfu_sram cfu_clock_gate cfu_sync cfu_reset_sync cfu_tile_store cfu_tile_in
         cfu_tile_out cfu_status cfu_revision cfu_regs cfu)
rtl_files=()
for module in "${own_rtl[@]}"; do
  rtl_files+=("$repo/rtl/$module.sv")
done

# Lint of each unit with every warning enabled
for top in cfu_tile_store cfu_tile_in cfu_tile_out cfu_status cfu_regs; do
  log=$work/lint_$top.log
  verilator --lint-only -Wall --top-module "$top" "${rtl_files[@]}" "${models[@]}" >"$log" 2>&1
  status=$?
  if grep -q "^%Warning" "$log"; then
    status=1
  fi
  record $status "lint $top" "$log"
done

# Macro model
log=$work/macro_build.log
verilator --binary --timing --assert -j "$jobs" --top-module macro_tb -Mdir "$work/macro" \
  "$here/macro_tb.sv" "$repo/rtl/cfu_sram.sv" "$repo/tb/fakeram_256x64.sv" >"$log" 2>&1
if [ $? -ne 0 ]; then
  record 1 "build macro_tb" "$log"
else
  log=$work/macro.log
  "$work/macro/Vmacro_tb" >"$log" 2>&1
  status=$?
  grep -q "^PASS macro_tb" "$log" || status=1
  record $status "macro_tb" "$log"
fi

# Store, streams and registers around the stand-in engine
log=$work/store_build.log
verilator --binary --timing --assert -Wno-fatal -O2 -j "$jobs" --x-initial unique --timescale 1ps/1ps \
  --top-module store_tb -Mdir "$work/store" \
  "$here/store_bench_pkg.sv" "$here/engine_standin.sv" "${rtl_files[@]}" "${models[@]}" \
  "$here/store_tb.sv" >"$log" 2>&1
if [ $? -ne 0 ]; then
  record 1 "build store_tb" "$log"
else
  tests="stream pingpong registers errors enable core_reset cfg_reset both_reset"
  pids=()
  names=()
  for test in $tests; do
    for seed in $seeds; do
      log=$work/store_${test}_$seed.log
      ( timeout 600 "$work/store/Vstore_tb" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 \
          >"$log" 2>&1
        status=$?
        grep -q "^PASS store_tb $test" "$log" || status=1
        exit $status ) &
      pids+=($!)
      names+=("store_tb $test seed $seed:$log")
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
      done
    done
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    record $status "${names[$index]%%:*}" "${names[$index]#*:}"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
