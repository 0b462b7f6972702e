#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit-fp}
rtl=${RTL:-$root/rtl}
count=${COUNT:-250000}
seed=${SEED:-1}
mkdir -p "$build"

# VECTORS
python3 "$root/model/fp32.py" vectors --op add --count "$count" --seed "$seed" > "$build/add.hex"
python3 "$root/model/fp32.py" vectors --op sub --count $((count / 5)) --seed "$seed" > "$build/sub.hex"
python3 "$root/model/fp32.py" vectors --op mul --count "$count" --seed "$seed" > "$build/mul.hex"
python3 "$root/tests/unit/fp/rsqrt_vectors.py" --count $((count * 2 / 5)) --seed "$seed" > "$build/rsqrt.hex"

# BUILD
build_bench() {
  local name=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -O2 -j 4 \
    --Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 || {
    cat "$build/$name.build.log"
    exit 1
  }
}
build_bench add --top-module fp_binary_tb -GMULTIPLY=0 \
  "$rtl/cfu_fp_add.sv" "$rtl/cfu_fp_mul.sv" "$root/tests/unit/fp/fp_binary_tb.sv"
build_bench add4 --top-module fp_binary_tb -GMULTIPLY=0 -GSTAGES=4 \
  "$rtl/cfu_fp_add.sv" "$rtl/cfu_fp_mul.sv" "$root/tests/unit/fp/fp_binary_tb.sv"
build_bench mul --top-module fp_binary_tb -GMULTIPLY=1 \
  "$rtl/cfu_fp_add.sv" "$rtl/cfu_fp_mul.sv" "$root/tests/unit/fp/fp_binary_tb.sv"
build_bench mul4 --top-module fp_binary_tb -GMULTIPLY=1 -GA_COPIES=4 \
  "$rtl/cfu_fp_add.sv" "$rtl/cfu_fp_mul.sv" "$root/tests/unit/fp/fp_binary_tb.sv"
build_bench rsqrt --top-module rsqrt_tb \
  "$rtl/cfu_fp_add.sv" "$rtl/cfu_fp_mul.sv" "$rtl/cfu_rsqrt_seed.sv" "$rtl/cfu_rsqrt.sv" \
  "$root/tests/unit/fp/rsqrt_tb.sv"

# RUN
status=0
for run in add:add: sub:add:+subtract add:add4: sub:add4:+subtract mul:mul: mul:mul4: rsqrt:rsqrt:; do
  IFS=: read -r vectors bench option <<< "$run"
  echo "== $vectors on $bench"
  "$build/$bench/$bench" +vectors="$build/$vectors.hex" +seed="$seed" $option | tee "$build/$bench-$vectors.log" || status=1
  grep -q "^[0-9]* passed, 0 failed$" "$build/$bench-$vectors.log" || status=1
done

if [ "$status" -ne 0 ]; then
  echo "FP unit tests FAILED"
fi
exit "$status"
