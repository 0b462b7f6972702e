#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${LANES:-4}
build=${BUILD_DIR:-$root/build/bench-lanes$lanes}
mkdir -p "$build"

# The testbench instantiates cfu at its default size, so a configuration gives dut its LANES.
cat > "$build/cfu_tb_lanes.sv" <<EOF
config cfu_tb_lanes;
  design cfu_tb;
  instance cfu_tb.dut use #(.LANES($lanes));
endconfig
EOF

{
  ls "$root"/rtl/*.sv
  echo "$root/tb/fakeram_256x64.sv"
  echo "$root/tests/unit/store/ICGx2_ASAP7_75t_L.sv"
  echo "$root/tests/unit/store/ICGx8DC_ASAP7_75t_L.sv"
  echo "$root/tests/unit/store/TIEHIx1_ASAP7_75t_L.sv"
  echo "$root/tests/unit/store/TIELOx1_ASAP7_75t_L.sv"
  echo "$root/tb/cfu_tb_model.sv"
  echo "$root/tb/cfu_tb.sv"
  echo "$build/cfu_tb_lanes.sv"
} > "$build/files.f"

# RUNS
# The bench reads tests/cases from the project's root.
cd "$root"
status=0
for run in "test=directed" "test=registers" "test=errors" "test=workload"; do
  log="$build/${run//[= ]/_}.log"
  plusargs=()
  for word in $run; do
    plusargs+=("+$word")
  done
  if ! timeout 900 poppy sim -f "$build/files.f" --top cfu_tb_lanes --threads 2 --seed 1 \
      "${plusargs[@]}" "+lanes=$lanes" +period_ns=0.833 > "$log" 2>&1; then
    status=1
  fi
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  echo "LANES=$lanes $run: $verdict, $(grep -h "tiles checked" "$log" || echo "no tile count")"
  grep -h "^FIGURE\|TILE_CYCLES" "$log" || true
  if [ "$verdict" = FAIL ]; then
    grep -v "^ *Time:\|warning:" "$log" | head -20
  fi
done
exit $status
