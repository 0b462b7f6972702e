#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
build=${BUILD:-$root/build/scan_shift}
threads=${THREADS:-4}
seed=${SEED:-1}
top=${TOP:-cfu}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: run.sh LAYOUT.def SCAN_CHAINS.tsv"
def_file=$(realpath -e "$1" 2>/dev/null) || fail "$1 does not exist"
chains=$(realpath -e "$2" 2>/dev/null) || fail "$2 does not exist"
rm -rf "$build"
mkdir -p "$build/models"

# NETLIST
SCAN_DEF=$def_file SCAN_NETLIST=$build/cfu.v \
  openroad -exit -no_init -no_splash "$here/write_netlist.tcl" > "$build/netlist.log" 2>&1 || {
  tail -20 "$build/netlist.log"
  fail "no netlist written from $def_file"
}
[ -s "$build/cfu.v" ] || fail "no netlist written from $def_file"

# CHAINS
python3 "$here/chains.py" --netlist "$build/cfu.v" --top "$top" --chains "$chains" --out "$build/chains.svh" || fail "chains not traced"

# CELL MODELS
# The kit's models carry the RVT names, so every Vt of the netlist gets a renamed copy,
# made here at run time. The sequential cells come from cells.v instead of the kit.
tags=$(grep -oE '_ASAP7_75t_(SL|L|R)\b' "$build/cfu.v" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$tags" ] || fail "the netlist holds no ASAP7 cell"
for tag in $tags; do
  for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$here/cells.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$model" > "$build/models/${tag}_$(basename "$model")"
  done
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -O1 -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique \
  --top-module scan_shift_tb -DCFU_DUT="$top" -I"$build" --Mdir "$build/obj" -o scan_shift_tb \
  "$here/scan_shift_tb.sv" "$build/cfu.v" "$root/tb/fakeram_256x64.sv" "$build"/models/*.v \
  > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  fail "the netlist did not build, see $build/build.log"
}

# SHIFT
# Every flop starts from a random value, which the shift must flush out.
status=0
"$build/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
grep -q "^scan_shift: pass" "$build/run.log" || fail "no pass line in $build/run.log"
