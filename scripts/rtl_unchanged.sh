#!/bin/bash
# Run as: scripts/rtl_unchanged.sh
# Proves that the eight-lane design has not moved since the RTL freeze that
# rtl_unchanged.sha256 names, the commit of revision 2's RTL and synthesis script. The
# current RTL is synthesized at LANES = 8 as the frozen RTL was, and its netlist must have
# the frozen netlist's hash. The frozen netlist is then proved equal to the current RTL.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${UNCHANGED_WORK:-build/eight}
threads=${THREADS:-4}
read -r expected commit < <(grep -v '^#' scripts/rtl_unchanged.sha256)
netlist=$work/results/asap7/cfu/base/1_2_yosys.v
status=0

# SYNTHESIS OF THE CURRENT RTL
rm -f "$netlist"
if ! make --no-print-directory synth LANES=8 THREADS="$threads" FLOW_WORK="$work"; then
  echo "rtl_unchanged: FAIL: synthesis at LANES=8 failed"
  exit 1
fi
found=$(sha256sum "$netlist" | cut -d' ' -f1)
if [ "$found" = "$expected" ]; then
  echo "rtl_unchanged: netlist at LANES=8 matches the RTL frozen at $commit ($found)"
else
  echo "rtl_unchanged: FAIL: netlist at LANES=8 is $found, the RTL frozen at $commit gives $expected"
  status=1
fi

# FROZEN NETLIST
# FROZEN_NETLIST names a kept copy. Otherwise the frozen RTL is synthesized from its
# commit in a folder of its own.
frozen=${FROZEN_NETLIST:-}
if [ -z "$frozen" ]; then
  source_dir=$root/$work/frozen_source
  rm -rf "$source_dir" && mkdir -p "$source_dir"
  if ! git archive "$commit" | tar -x -C "$source_dir"; then
    echo "rtl_unchanged: FAIL: cannot read commit $commit"
    exit 1
  fi
  frozen_work=$root/$work/frozen
  rm -rf "$frozen_work"
  if ! make --no-print-directory -C "$source_dir" synth LANES=8 THREADS="$threads" FLOW_WORK="$frozen_work"; then
    echo "rtl_unchanged: FAIL: synthesis of the RTL frozen at $commit failed"
    exit 1
  fi
  frozen=$frozen_work/results/asap7/cfu/base/1_2_yosys.v
fi
frozen=$(realpath "$frozen")
found=$(sha256sum "$frozen" | cut -d' ' -f1)
if [ "$found" != "$expected" ]; then
  echo "rtl_unchanged: FAIL: frozen netlist $frozen is $found, not $expected"
  exit 1
fi

# EQUIVALENCE
# The frozen netlist against the current RTL, with the synthesis stages of the current
# synthesis. -o keeps make from rebuilding the frozen netlist from the newer RTL.
start=$(date +%s)
make --no-print-directory equivalence-synth LANES=8 THREADS="$threads" FLOW_WORK="$work" \
  NETLIST="$frozen" -o "$frozen"
proof=$?
echo "rtl_unchanged: equivalence of the netlist frozen at $commit with the current RTL at LANES=8: exit $proof in $(( $(date +%s) - start )) s"
if [ "$proof" -ne 0 ]; then
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "rtl_unchanged: pass"
else
  echo "rtl_unchanged: FAIL"
fi
exit $status
