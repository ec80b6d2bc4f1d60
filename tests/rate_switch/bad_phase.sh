#!/bin/bash
# Runs the rate switch simulation with a 100 ps pulse added to the checker's
# copy of clk_core, and expects the checker to report the short phase and fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
run=${BUILD:-build}/rate_switch/bad_phase
mkdir -p "$run"

status=0
make --no-print-directory -f tools/sim.mk rate-switch BUILD=${BUILD:-build} RATE_SWITCH_DIR=$run RATE_SWITCH_ARGS=+bad_phase > $run.log 2>&1 || status=$?
cat $run.log

failed=0
if [ "$status" -eq 0 ]; then
  echo "expected a failing run, got exit 0"
  failed=1
fi
for expected in "^error at .*: clk_core (low|high) phase of [0-9.]+ ps" "^FAIL rate switch"; do
  if ! grep -Eq "$expected" $run/rate_switch.log $run.log; then
    echo "not reported: $expected"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
