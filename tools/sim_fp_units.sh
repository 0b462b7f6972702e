#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/unit-fp-poppy}
count=${COUNT:-20000}
seed=${SEED:-2}
mkdir -p "$build"

python3 "$root/model/fp32.py" vectors --op add --count "$count" --seed "$seed" > "$build/add.hex"
python3 "$root/model/fp32.py" vectors --op mul --count "$count" --seed "$seed" > "$build/mul.hex"
python3 "$root/tests/unit/fp/rsqrt_vectors.py" --count $((count / 5)) --seed "$seed" > "$build/rsqrt.hex"

printf '%s\n' "$root/rtl/cfu_fp_add.sv" "$root/rtl/cfu_fp_mul.sv" "$root/rtl/cfu_rsqrt_seed.sv" \
  "$root/rtl/cfu_rsqrt.sv" "$root/tests/unit/fp/fp_binary_tb.sv" "$root/tests/unit/fp/rsqrt_tb.sv" > "$build/files.f"

cd "$build"
poppy sim -f files.f --top fp_binary_tb -G MULTIPLY=0 +vectors=add.hex --seed "$seed" | tee add.log
poppy sim -f files.f --top fp_binary_tb -G MULTIPLY=1 +vectors=mul.hex --seed "$seed" | tee mul.log
poppy sim -f files.f --top rsqrt_tb +vectors=rsqrt.hex --seed "$seed" | tee rsqrt.log
