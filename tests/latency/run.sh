#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL_DIR points the harness at another copy of the engine, such as a deliberately broken one.
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/latency}
lanes_list=${LANES_LIST:-"8 4"}

sources=(
  "$root/tests/latency/latency_tb.sv"
  "$root/tests/latency/cfu_latency_check.sv"
  "$root/tests/latency/cfu_latency_bind.sv"
  "$root/tb/fakeram_256x64.sv"
  "$root/tests/unit/store/ICGx2_ASAP7_75t_L.sv"
  "$root/tests/unit/store/ICGx8DC_ASAP7_75t_L.sv"
)
for file in "$rtl"/cfu_engine.sv "$rtl"/cfu_sequencer.sv "$rtl"/cfu_lane.sv "$rtl"/cfu_tree_node.sv \
            "$rtl"/cfu_accumulator.sv "$rtl"/cfu_row_tail.sv "$rtl"/cfu_writeback.sv \
            "$rtl"/cfu_channel_regs.sv "$rtl"/cfu_delay.sv "$rtl"/cfu_fp_add.sv "$rtl"/cfu_fp_mul.sv \
            "$rtl"/cfu_rsqrt.sv "$rtl"/cfu_rsqrt_seed.sv "$rtl"/cfu_clock_gate.sv; do
  sources+=("$file")
done

# The engine must follow the schedule model cycle for cycle.
schedule_figures() {
  (cd "$root/model" && python3 -c "import schedule
plan = schedule.Schedule(schedule.LEFT[$1], $1)
print(schedule.ROW_LATENCY, max(plan.turnarounds()), plan.tile_time())")
}

run_check() {
  local lanes=$1 dir=$2 row turn time
  read -r row turn time <<< "$(schedule_figures "$lanes")"
  echo "schedule model: LANES=$lanes row latency $row, worst turnaround $turn, tile time $time"
  if ! "$dir/$3" +verilator+rand+reset+2 +row_latency="$row" +turnaround="$turn" +tile_time="$time" \
      | tee "$dir/run.log"; then
    status=1
  fi
  grep -q "$3: LANES=$lanes PASS" "$dir/run.log" || status=1
}

# The checker's unrolled loops keep Verilator's statement reorder pass busy for minutes, and
# the compiler as long again at its default level. Both are off, because two tiles run in
# a few seconds without them.
quick_build=(-fno-reorder -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0")

status=0

# WHOLE TOP
# TOP names a top module, which runs with its own LANES and gets its tiles through the
# tile-in port.
if [ -n "${TOP:-}" ]; then
  case $TOP in
    cfu) lanes=8 ;;
    cfu_lanes4) lanes=4 ;;
    *) echo "run.sh: no top named $TOP"; exit 1 ;;
  esac
  dir="$build/$TOP"
  mkdir -p "$dir"
  top_sources=("$rtl"/*.sv)
  [ "$TOP" = cfu ] || top_sources+=("$rtl/lanes4/$TOP.sv")
  top_sources+=(
    "$root/tb/fakeram_256x64.sv"
    "$root/tests/unit/store/ICGx2_ASAP7_75t_L.sv"
    "$root/tests/unit/store/ICGx8DC_ASAP7_75t_L.sv"
    "$root/tests/unit/store/TIEHIx1_ASAP7_75t_L.sv"
    "$root/tests/unit/store/TIELOx1_ASAP7_75t_L.sv"
    "$root/tests/latency/cfu_latency_check.sv"
    "$root/tests/latency/cfu_latency_bind.sv"
    "$root/tests/latency/latency_top_tb.sv"
  )
  verilator --binary --timing --assert -j "${THREADS:-8}" "${quick_build[@]}" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique +define+CFU_DUT="$TOP" \
    --top-module latency_top_tb -Mdir "$dir" -o latency_top_tb "${top_sources[@]}" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }
  run_check "$lanes" "$dir" latency_top_tb
  exit $status
fi

# ENGINE ALONE
for lanes in $lanes_list; do
  dir="$build/lanes$lanes"
  mkdir -p "$dir"
  verilator --binary --timing --assert -j "${THREADS:-8}" "${quick_build[@]}" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -GLANES="$lanes" \
    --top-module latency_tb -Mdir "$dir" -o latency_tb "${sources[@]}" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }
  run_check "$lanes" "$dir" latency_tb
done
exit $status
