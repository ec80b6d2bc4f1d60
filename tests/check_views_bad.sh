#!/bin/bash
# Breaks copies of the hand-off views and expects the view check to name each
# break, where the unbroken views agree.
set -euo pipefail
build=$(realpath "${1:-build}")
views=$build/views
logs=$build/route/logs/asap7/xch/eco
layout=$build/route/results/asap7/xch/eco/6_final.def
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one timing arc scaled by 1.05, and one pin moved 1 um along its edge
python3 - "$views" "$work" <<'PYTHON'
import re
import sys
views, work = sys.argv[1:]
text = open(f"{views}/xch_full_SS.lib").read()
pin = text.index('pin("link0_tx_flit[5]")')
arc = text.index("timing_type : rising_edge;\n        cell_rise", pin)
start = text.index("values(", arc)
end = text.index(");", start)
scaled = re.sub(r"-?\d+\.?\d*", lambda match: f"{float(match.group()) * 1.05:.2f}", text[start + 7:end])
open(f"{work}/xch_full_SS.lib", "w").write(text[:start + 7] + scaled + text[end:])
text = open(f"{views}/xch.lef").read()
pattern = r"(  PIN link0_rx_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)"
def move(match):
    left, bottom, right, top = (float(value) for value in match.groups()[1:])
    return f"{match.group(1)}{left:.3f} {bottom + 1:.3f} {right:.3f} {top + 1:.3f}"
text, moved = re.subn(pattern, move, text, count=1, flags=re.S)
if moved != 1:
    sys.exit("cannot move link0_rx_valid")
open(f"{work}/xch.lef", "w").write(text)
PYTHON

check() {
  python3 scripts/view_check.py --views "$views" --logs "$logs" --def "$layout" "$@" || true
}
check > "$work/good.log"
check --liberty "full_SS=$work/xch_full_SS.lib" --lef "$work/xch.lef" > "$work/bad.log"
tail -n 1 "$work/bad.log"

failed=0
for line in "full SS link tx link0_tx_flit\[5\] late rise " "pin link0_rx_valid  at "; do
  if ! grep -q "^MISS  $line" "$work/bad.log"; then
    echo "not reported: $line"
    failed=1
  fi
done
if ! grep -q "^ok  full SS link tx link0_tx_flit\[5\] late rise " "$work/good.log"; then
  echo "the unbroken model does not agree at link0_tx_flit[5]"
  failed=1
fi
if grep -q "^MISS  pin " "$work/good.log"; then
  echo "the unbroken abstract has a miss"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
