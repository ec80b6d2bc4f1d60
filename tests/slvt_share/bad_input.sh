#!/bin/bash
# Runs the SLVT share check on small made-up netlists and layouts and expects
# it to fail on too many SLVT cells, on cells and lines it cannot classify and
# on files it cannot read, and to pass at exactly 35%. Given a real layout, an
# edited copy with every RVT cell made SLVT must fail and the layout itself
# must pass.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:-}
work=${2:-$root/build/slvt/bad_input}
rm -rf "$work"
mkdir -p "$work"

# made-up inputs
python3 - "$work" <<'PYTHON'
import sys
work = sys.argv[1]


def cells(rvt, lvt, slvt):
    return (["INVx1_ASAP7_75t_R"] * rvt + ["NAND2xp5_ASAP7_75t_L"] * lvt + ["BUFx2_ASAP7_75t_SL"] * slvt
            + ["TAPCELL_ASAP7_75t_SL"] * 30 + ["FILLERxp5_ASAP7_75t_SL"] * 10 + ["DECAPx2_ASAP7_75t_SL"] * 10
            + ["TIEHIx1_ASAP7_75t_L", "fakeram7_256x256"])


def verilog(name, masters, extra=""):
    lines = ["module xch (clk, a, y);", "  input clk;", "  input a;", "  output y;", "  wire n;"]
    for index, master in enumerate(masters):
        lines.append(f"  {master} \\u_cell[{index}]$_X_  (.A(a),")
        lines.append("    .Y(n));")
    lines.append("  assign y = n;")
    lines.append(extra)
    lines.append("endmodule")
    open(f"{work}/{name}.v", "w").write("\n".join(lines) + "\n")


def layout(name, masters, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN xch ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters) if declared is None else declared} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - u_cell\\[{index}\\] {master} + PLACED ( {index * 216} 0 ) N ;")
    lines += ["END COMPONENTS", "NETS 0 ;", "END NETS", "END DESIGN"]
    open(f"{work}/{name}.def", "w").write("\n".join(lines) + "\n")


# 7 of 20 is exactly 35%, 8 of 21 is above, with the tie cell counted
verilog("at_limit", cells(10, 2, 7))
layout("at_limit", cells(10, 2, 7))
verilog("above_limit", cells(10, 2, 8))
layout("above_limit", cells(10, 2, 8))
verilog("sram_vt", cells(10, 2, 2) + ["INVx1_ASAP7_75t_SRAM"])
layout("foreign_macro", cells(10, 2, 2) + ["fakeram7_2048x39"])
verilog("parameter", cells(10, 2, 2), "  parameter WIDTH = 4;")
verilog("behavioural", cells(10, 2, 2), "  always @(posedge clk) y <= a;")
layout("count", cells(10, 2, 2), declared=80)
open(f"{work}/noise.v", "wb").write(bytes(range(256)) * 16)
PYTHON

# unreadable inputs
head -n 12 "$work/at_limit.v" > "$work/cut.v"
head -n 20 "$work/at_limit.def" > "$work/cut.def"
cp "$work/at_limit.v" "$work/at_limit.txt"

failed=0
passed=0
expect() {
  local case=$1 want=$2 message=$3
  local status=0
  python3 "$root/scripts/slvt_share.py" "$work/$case" > "$work/$case.log" 2>&1 || status=$?
  if [ "$want" = pass ] && [ "$status" -ne 0 ]; then
    echo "$case: failed, a pass was expected"
    failed=$((failed + 1))
  elif [ "$want" = fail ] && [ "$status" -eq 0 ]; then
    echo "$case: passed, a failure was expected"
    failed=$((failed + 1))
  elif ! grep -qF -- "$message" "$work/$case.log"; then
    echo "$case: not reported: $message"
    failed=$((failed + 1))
  else
    echo "$case: $(grep -E '^(PASS|FAIL) ' "$work/$case.log" | cut -c1-160)"
    passed=$((passed + 1))
  fi
}

expect at_limit.v pass "PASS slvt_share: SLVT 35.00% of 20 standard cells"
expect at_limit.def pass "excluded: 30 tap, 10 fill, 10 decap, 1 macro"
expect above_limit.v fail "above 35%"
expect above_limit.def fail "SLVT 38.10% of 21 standard cells, above 35%"
expect sram_vt.v fail "cell INVx1_ASAP7_75t_SRAM of \\u_cell[66]\$_X_ is neither"
expect foreign_macro.def fail "cell fakeram7_2048x39 of u_cell\\[66\\] is neither"
expect parameter.v fail "statement not understood: parameter WIDTH"
expect behavioural.v fail "behavioural.v: line 139: unexpected character '@'"
expect count.def fail "COMPONENTS declares 80 components, 66 were read"
expect noise.v fail "cannot read $work/noise.v"
expect cut.v fail "cannot read $work/cut.v"
expect cut.def fail "cannot read $work/cut.def"
expect at_limit.txt fail "neither a DEF (.def) nor a Verilog netlist (.v)"
expect missing.def fail "cannot read $work/missing.def"

# a real layout, and a copy of it with every RVT cell made SLVT
if [ -n "$layout" ]; then
  ln -sf "$(realpath -e "$layout")" "$work/real.def"
  sed -E 's/^( *- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' "$layout" > "$work/all_slvt.def"
  expect real.def pass "PASS slvt_share"
  expect all_slvt.def fail "above 35%"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
