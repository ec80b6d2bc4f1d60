#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from bisect import bisect_right
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))
EXCLUDED = ("tap", "fill", "decap", "macro")
SLVT_LIMIT_PERCENT = 35
SHOWN_MISSES = 20

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:=])
""", re.S | re.X)
SKIPPED = {"space", "comment", "attribute"}


class Unreadable(Exception):
    pass


def classify(cell, macros):
    if cell in macros:
        return "macro"
    match = KIT_CELL.match(cell)
    if not match:
        return None
    for prefix, kind in PHYSICAL:
        if match.group(1).startswith(prefix):
            return kind
    return THRESHOLDS[match.group(2)]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", encoding="ascii")
    return open(path, encoding="ascii")


def read_def(path):
    instances = []
    misses = []
    design = None
    declared = None
    inside = False
    closed = False
    ended = False
    current = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS" and not closed:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unreadable(f"line {number}: COMPONENTS header not understood")
                    declared = int(words[1])
                    inside = True
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue

            if words[:2] == ["END", "COMPONENTS"]:
                if current:
                    misses.append(f"line {current[0]}: component {current[1]} has no closing ';'")
                    current = None
                inside = False
                closed = True
                continue
            if words[0] == "-":
                if current:
                    misses.append(f"line {current[0]}: component {current[1]} has no closing ';'")
                if len(words) < 3 or words[2] in ("+", ";"):
                    misses.append(f"line {number}: component line without a cell name")
                    current = None
                    continue
                current = (number, words[1], words[2])
            elif words[0] != "+" or current is None:
                misses.append(f"line {number}: not a component line: {line.strip()[:80]}")
                continue
            if words[-1] == ";":
                instances.append(current)
                current = None

    if design is None:
        raise Unreadable("no DESIGN statement")
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    if not closed:
        raise Unreadable("the COMPONENTS section does not end")
    if not ended:
        raise Unreadable("no END DESIGN, so the file is cut short")
    if len(instances) != declared:
        misses.append(f"COMPONENTS declares {declared} components, {len(instances)} were read")
    return design, "COMPONENTS section (other sections are not read)", instances, misses


def read_verilog(path):
    with open_text(path) as stream:
        text = stream.read()
    breaks = [match.start() for match in re.finditer("\n", text)]

    def line_of(position):
        return bisect_right(breaks, position - 1) + 1

    statements = []
    statement = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {line_of(position)}: unexpected character {text[position]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in SKIPPED:
            continue
        value = match.group()
        if kind == "name" and value == "endmodule" and not statement:
            statements.append([(kind, value, match.start())])
            continue
        statement.append((kind, value, match.start()))
        if value == ";":
            statements.append(statement)
            statement = []
    if statement:
        raise Unreadable(f"line {line_of(statement[0][2])}: the file ends inside a statement")

    modules = []
    instances = []
    misses = []
    module = None
    for tokens in statements:
        kind, first, start = tokens[0]
        number = line_of(start)
        if first in ("module", "macromodule") and kind == "name":
            if module or len(tokens) < 3:
                misses.append(f"line {number}: module header not understood")
            module = tokens[1][1]
            modules.append(module)
        elif first == "endmodule" and kind == "name":
            if not module:
                misses.append(f"line {number}: endmodule outside a module")
            module = None
        elif not module:
            misses.append(f"line {number}: statement outside a module")
        elif first in DECLARATIONS and kind == "name":
            continue
        elif kind in ("name", "escaped") and len(tokens) >= 5 and tokens[1][0] in ("name", "escaped") \
                and tokens[2][1] == "(" and tokens[-2][1] == ")" and balanced(tokens[2:-1]):
            instances.append((number, tokens[1][1], first))
        else:
            words = " ".join(value for _, value, _ in tokens[:6])
            misses.append(f"line {number}: statement not understood: {words[:80]}")

    if module:
        raise Unreadable(f"module {module} has no endmodule, so the file is cut short")
    if not modules:
        raise Unreadable("no module")
    if len(modules) > 1:
        misses.append(f"{len(modules)} modules ({', '.join(modules[:4])}), a flat netlist has one")
    for number, name, cell in instances:
        if cell in modules:
            misses.append(f"line {number}: {name} instantiates the module {cell}, a flat netlist is needed")
    return modules[0], "every statement", instances, misses


def balanced(tokens):
    depth = 0
    for _, value, _ in tokens:
        depth += {"(": 1, ")": -1}.get(value, 0)
        if depth < 0:
            return False
    return depth == 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF or Verilog netlist")
    parser.add_argument("netlist", type=Path, help="DEF (.def) or flat Verilog netlist (.v), optionally gzipped")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description that lists the macros")
    args = parser.parse_args()

    try:
        macros = set(json.loads(args.design.read_text())["macros"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL slvt_share: cannot read the macro list from {args.design}: {error}")
        return 1

    suffixes = [suffix for suffix in args.netlist.suffixes if suffix != ".gz"]
    kind = suffixes[-1].lower() if suffixes else ""
    try:
        if kind == ".def":
            design, read, instances, misses = read_def(args.netlist)
        elif kind in (".v", ".vg", ".sv"):
            design, read, instances, misses = read_verilog(args.netlist)
        else:
            raise Unreadable("neither a DEF (.def) nor a Verilog netlist (.v)")
    except (Unreadable, OSError, UnicodeDecodeError, EOFError, gzip.BadGzipFile) as error:
        print(f"FAIL slvt_share: cannot read {args.netlist}: {error}")
        return 1

    counts = Counter()
    masters = Counter()
    for number, name, cell in instances:
        group = classify(cell, macros)
        if group is None:
            misses.append(f"line {number}: cell {cell} of {name} is neither a kit cell (RVT, LVT, SLVT) nor a macro")
            continue
        counts[group] += 1
        if group == "macro":
            masters[cell] += 1

    standard = sum(counts[name] for name in THRESHOLDS.values())
    print(f"{args.netlist}: design {design}, {len(instances)} instances, read {read}")
    print("counted: standard cells of the kit (names ending in _ASAP7_75t_R, _L or _SL), tie cells included")
    excluded = ", ".join(f"{counts[group]} {group}" for group in EXCLUDED)
    print(f"excluded: {excluded} (tap, fill and decap cells and the SRAM macros are not counted)")
    if masters:
        print("macros: " + ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())))
    print(f"{'threshold':<10}{'cells':>8}{'share':>9}")
    for name in THRESHOLDS.values():
        share = 100 * counts[name] / standard if standard else 0.0
        print(f"{name:<10}{counts[name]:>8}{share:>8.2f}%")
    print(f"{'total':<10}{standard:>8}")

    failures = []
    for miss in misses[:SHOWN_MISSES]:
        print(f"MISS {miss}")
    if len(misses) > SHOWN_MISSES:
        print(f"MISS ... and {len(misses) - SHOWN_MISSES} more")
    if misses:
        failures.append(f"unclassified lines or cells: {len(misses)}")
    if not standard:
        failures.append("no standard cells counted")
    elif counts["SLVT"] * 100 > SLVT_LIMIT_PERCENT * standard:
        failures.append(f"SLVT {100 * counts['SLVT'] / standard:.2f}% of {standard} standard cells, "
                        f"above {SLVT_LIMIT_PERCENT}%")

    if failures:
        print("FAIL slvt_share: " + "; ".join(failures))
        return 1
    print(f"PASS slvt_share: SLVT {100 * counts['SLVT'] / standard:.2f}% of {standard} standard cells, "
          f"at most {SLVT_LIMIT_PERCENT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
