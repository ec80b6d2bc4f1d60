#!/bin/bash
# Breaks copies of a netlist and expects the scan shift check to fail on each:
# chain 5 bypasses one flop, a synchronizer's scan gate takes test_mode for
# scan_en, its first stage takes the raw reset on SETN, and a netlist cut
# short cannot be read.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/pnr/xch_placed.v}
chains=${2:-$root/build/pnr/xch_scan_chains.txt}
work=${3:-$root/build/scan_shift_bad}
rm -rf "$work"
mkdir -p "$work"

# SI of the flop at position 102 of chain 5 taken from position 100
python3 - "$netlist" "$chains" "$work/bypass.v" > "$work/bypass.txt" <<'PYTHON'
import re
import sys
netlist, chains, out = sys.argv[1:]
names = {}
for line in open(chains):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "5" and fields[2] == "flop" and fields[1] in ("100", "101", "102"):
        names[int(fields[1])] = re.sub(r"\\(.)", r"\1", fields[3])
if len(names) != 3:
    sys.exit("chain 5 has no flops at positions 100 to 102")
text = open(netlist).read()

def block(name):
    escaped = "\\" + name + " " if re.search(r"\W", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"no instance {name}")
    return start, text.index(";", start)

start, end = block(names[100])
source = re.search(r"\.QN\(([^()]*)\)", text[start:end]).group(1)
start, end = block(names[102])
broken, count = re.subn(r"\.SI\([^()]*\)", f".SI({source})", text[start:end])
if count != 1:
    sys.exit(f"no SI pin on {names[102]}")
open(out, "w").write(text[:start] + broken + text[end:])
print(names[100])
print(names[102])
PYTHON
skipped_from=$(sed -n 1p "$work/bypass.txt")
skipped_to=$(sed -n 2p "$work/bypass.txt")
length=$(awk -F'\t' '$1 == "5" && $3 == "flop"' "$chains" | wc -l)

# enable input of the first synchronizer's scan gate taken from test_mode
python3 - "$netlist" "$chains" "$work/gate_enable.v" > "$work/gate_enable.txt" <<'PYTHON'
import re
import sys
netlist, chains, out = sys.argv[1:]
stages = []
for line in open(chains):
    fields = line.rstrip("\n").split("\t")
    name = re.sub(r"\\(.)", r"\1", fields[3])
    if fields[2] == "flop" and name.endswith(".u_stage_0"):
        stages.append((fields[0], fields[1], name))
if not stages:
    sys.exit("no synchronizer first stage in the chains")
chain, position, stage = stages[0]
gate = stage[:-len("u_stage_0")] + "u_scan_gate"
text = open(netlist).read()
start = text.find(" \\" + gate + " ")
if start < 0:
    sys.exit(f"no instance {gate}")
end = text.index(";", start)
if not re.match(r"\s*AND2x", text[text.rfind("\n", 0, start) + 1:start]):
    sys.exit(f"{gate} is not an AND2")
broken, count = re.subn(r"\.A\([^()]*\)", ".A(test_mode)", text[start:end])
if count != 1:
    sys.exit(f"no A pin on {gate}")
open(out, "w").write(text[:start] + broken + text[end:])

# the same stage's set taken straight from the reset pin
start = text.find(" \\" + stage + " ")
if start < 0:
    sys.exit(f"no instance {stage}")
end = text.index(";", start)
broken, count = re.subn(r"\.SETN\([^()]*\)", ".SETN(core_rst_n)", text[start:end])
if count != 1:
    sys.exit(f"no SETN pin on {stage}")
open(out.replace("gate_enable", "set_free"), "w").write(text[:start] + broken + text[end:])
print(chain, position, stage, gate)
PYTHON
read -r gate_chain gate_position gate_stage gate_name < "$work/gate_enable.txt"

# the same netlist cut off in the middle
head -c 5000000 "$netlist" > "$work/truncated.v"

failed=0
expect() {
  local case=$1
  shift
  local status=0
  make --no-print-directory -f "$root/tools/scan.mk" scan-shift SCAN_NETLIST="$work/$case.v" \
    SCAN_CHAINS="$chains" SCAN_DIR="$work/$case" > "$work/$case.log" 2>&1 || status=$?
  grep -v '^trace ' "$work/$case.log" | grep -v '^MISS .* is in 0 chains$' | cut -c1-240
  if [ "$status" -eq 0 ]; then
    echo "$case: the check passed"
    failed=1
  fi
  for expected in "$@"; do
    if ! grep -qF -- "$expected" "$work/$case.log"; then
      echo "$case: not reported: $expected"
      failed=1
    fi
  done
}

expect bypass \
  "MISS chain 5 position 102: SI of $skipped_to is driven by $skipped_from QN" \
  "MISS chain 5: the pattern comes back after $((length - 1)) cycles" \
  "FAIL scan_shift"
expect gate_enable \
  "MISS chain $gate_chain position $gate_position: the enable input of $gate_name of $gate_stage does not come from scan_en" \
  "FAIL scan_shift"
expect set_free \
  "MISS chain $gate_chain position $gate_position: SETN of $gate_stage is not held off in test mode" \
  "FAIL scan_shift"
expect truncated "FAIL scan_shift"

if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
