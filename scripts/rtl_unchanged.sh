#!/bin/bash
# Run as: scripts/rtl_unchanged.sh
# Proves that the eight-lane design has not moved since the release in rtl_unchanged.sha256.
# The current RTL is synthesized at LANES = 8 as the release was, and its netlist must
# have the release's hash. The release netlist is then proved equal to the current RTL.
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
  echo "rtl_unchanged: netlist at LANES=8 matches release $commit ($found)"
else
  echo "rtl_unchanged: FAIL: netlist at LANES=8 is $found, release $commit is $expected"
  status=1
fi

# RELEASE NETLIST
# RELEASE_NETLIST names a kept copy. Otherwise the release's RTL is synthesized from its
# commit in a folder of its own.
release=${RELEASE_NETLIST:-}
if [ -z "$release" ]; then
  source_dir=$root/$work/release_source
  rm -rf "$source_dir" && mkdir -p "$source_dir"
  if ! git archive "$commit" | tar -x -C "$source_dir"; then
    echo "rtl_unchanged: FAIL: cannot read commit $commit"
    exit 1
  fi
  release_work=$root/$work/release
  rm -rf "$release_work"
  if ! make --no-print-directory -C "$source_dir" synth LANES=8 THREADS="$threads" FLOW_WORK="$release_work"; then
    echo "rtl_unchanged: FAIL: synthesis of release $commit failed"
    exit 1
  fi
  release=$release_work/results/asap7/cfu/base/1_2_yosys.v
fi
release=$(realpath "$release")
found=$(sha256sum "$release" | cut -d' ' -f1)
if [ "$found" != "$expected" ]; then
  echo "rtl_unchanged: FAIL: release netlist $release is $found, not $expected"
  exit 1
fi

# EQUIVALENCE
# The release netlist against the current RTL, with the synthesis stages of the current
# synthesis. -o keeps make from rebuilding the release netlist from the newer RTL.
start=$(date +%s)
make --no-print-directory equivalence-synth LANES=8 THREADS="$threads" FLOW_WORK="$work" \
  NETLIST="$release" -o "$release"
proof=$?
echo "rtl_unchanged: equivalence of release $commit with the current RTL at LANES=8: exit $proof in $(( $(date +%s) - start )) s"
if [ "$proof" -ne 0 ]; then
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "rtl_unchanged: pass"
else
  echo "rtl_unchanged: FAIL"
fi
exit $status
