#!/usr/bin/env bash
# Run as: scripts/listed.sh KEY COMMAND...
# Runs an own check. A failure passes only while signoff/pending lists the check's key.
set -uo pipefail
key=$1
shift
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  if grep -q "^$key[[:space:]]" signoff/pending; then
    echo "NOTE: $key passes but is still listed in signoff/pending"
  fi
  exit 0
fi
if grep -q "^$key[[:space:]]" signoff/pending; then
  echo "LISTED MISS: $key failed (exit $status) and is listed in signoff/pending:"
  grep "^$key[[:space:]]" signoff/pending
  exit 0
fi
echo "FAIL: $key failed (exit $status) and signoff/pending does not list it"
exit 1
