#!/bin/bash
# Runs the four-state simulation with both resets held high from the start,
# and expects unknown control outputs to be reported and the run to fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
run=build/xprop/skip_reset

status=0
make --no-print-directory -f tools/sim.mk xprop XPROP_DIR=$run XPROP_ARGS=+skip_reset > $run.log 2>&1 || status=$?
cat $run.log

failed=0
if [ "$status" -eq 0 ]; then
  echo "expected a failing run, got exit 0"
  failed=1
fi
for expected in "^error at .*: [a-z0-9_]+ is [01]*[xz][01xz]* while idle" "^FAIL xprop"; do
  if ! grep -Eq "$expected" $run/xprop.log $run.log; then
    echo "not reported: $expected"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
