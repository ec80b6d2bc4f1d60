#!/bin/bash
# Breaks copies of the placed layout and its scan chains, and expects the
# floorplan check to name every break and exit non-zero.
set -euo pipefail
build=${1:-build/pnr}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one break of each kind
python3 - "$build/xch_placed.def" "$work/xch_placed.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, flipped = re.subn(r"(- \S+ fakeram7_256x256 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 N", text, count=1)
text, moved = re.subn(r"(- link0_rx_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ (-?\d+ \))", r"\g<1>35 \2", text, flags=re.S)
text, dropped = re.subn(r"^BLOCKAGES \d+ ;.*?^END BLOCKAGES\n", "", text, flags=re.S | re.M)
if (flipped, moved, dropped) != (1, 1, 1):
    sys.exit(f"cannot break the layout: {flipped} {moved} {dropped}")
open(sys.argv[2], "w").write(text)
PYTHON
sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \)/DIEAREA ( 0 0 ) ( 216432 \1 )/' "$build/xch_floorplan.def" > "$work/xch_floorplan.def"
grep -q "^DIEAREA ( 0 0 ) ( 216432 " "$work/xch_floorplan.def" || { echo "cannot widen the die"; exit 1; }
awk -F'\t' '!($1 == "3" && $3 == "flop" && n++ < 20)' "$build/xch_scan_chains.txt" > "$work/xch_scan_chains.txt"

status=0
python3 scripts/check_floorplan.py "$work/xch_placed.def" flow/config.mk "$work/xch_scan_chains.txt" \
  --floorplan "$work/xch_floorplan.def" > "$work/check.log" || status=$?
cat "$work/check.log"

failed=0
if [ "$status" -ne 1 ]; then
  echo "expected exit 1, got $status"
  failed=1
fi
for expected in "fakeram7_256x256\|bank.* (N) faces west, not east" "link0_rx_valid is on the west edge" \
  "no keep-out in the channel" "die 216.432 x .* is not the frozen outline" "chain lengths .* differ by more than 10" "chain 3 does not reach"; do
  if ! grep -q "MISS .*$expected" "$work/check.log"; then
    echo "not reported: $expected"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
