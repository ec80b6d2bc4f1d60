#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("full", "compat", "shift")
CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}

# the clock port behind clk_core and behind the ring registers in each mode
CORE_CLOCK = {"full": "clk_a", "compat": "clk_b", "shift": "clk_scan"}
RING_CLOCK = {"full": "clk_ring", "compat": "clk_ring", "shift": "clk_scan"}

# sampled ports of each interface
SAMPLES = [
    ("link rx", "core", ["link0_rx_flit[5]", "link1_rx_side[9]", "link2_rx_valid", "link3_tx_credit", "link1_rx_credit"]),
    ("link tx", "core", ["link0_tx_flit[5]", "link1_tx_flit[200]", "link2_tx_side[3]", "link3_tx_valid"]),
    ("fabric in", "core", ["fab_in_tdata[0]", "fab_in_tdata[511]", "fab_in_tvalid", "fab_in_tlast", "fab_in_tready"]),
    ("fabric out", "core", ["fab_out_tdata[0]", "fab_out_tdata[300]", "fab_out_tvalid", "fab_out_tlast", "fab_out_tready"]),
    ("ring", "ring", ["ring_in_data[0]", "ring_in_valid", "ring_out_data[31]", "ring_out_valid"]),
    ("scan", "core", ["scan_in[0]", "scan_in[15]", "scan_en", "scan_out[0]", "scan_out[15]"]),
]

# Table lookups interpolate between grid points, which alone moved figures by
# up to about 0.4 ps on the routed block.
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.005
POSITION_TOLERANCE_UM = 0.001


class Unreadable(Exception):
    pass


def sampled_ports(mode):
    pairs = []
    for interface, domain, names in SAMPLES:
        clock = CORE_CLOCK[mode] if domain == "core" else RING_CLOCK[mode]
        pairs.extend((interface, name, clock) for name in names)
    return pairs


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
""", re.S | re.X)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"unexpected text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        yield kind, value[1:-1] if kind == "string" else value
    if position != len(text):
        raise Unreadable(f"unexpected text at offset {position}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    root = Group("root", [])
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        kind, value = tokens[index]
        if expected is not None and value != expected:
            raise Unreadable(f"{path}: expected '{expected}', found '{value}'")
        index += 1
        return value

    while index < len(tokens):
        name = take()
        if name == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            continue
        mark = take()
        if mark == ":":
            parts = []
            while tokens[index][1] != ";":
                parts.append(take())
            take(";")
            stack[-1].attributes[name] = " ".join(parts)
        elif mark == "(":
            args = []
            while tokens[index][1] != ")":
                value = take()
                if value != ",":
                    args.append(value)
            take(")")
            following = tokens[index][1] if index < len(tokens) else ";"
            if following == "{":
                take("{")
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if following == ";":
                    take(";")
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise Unreadable(f"{path}: unexpected '{mark}' after '{name}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        variables, indices = [], []
        for axis in ("1", "2"):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if variable is None and group.args and group.args[0] != "scalar":
                break
            if variable is not None:
                if not index:
                    raise Unreadable(f"table {group.kind} has no index_{axis}")
                variables.append(variable)
                indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.variables = variables
        self.indices = indices
        self.rows = rows
        width = len(indices[1]) if len(indices) == 2 else (len(indices[0]) if len(indices) == 1 else 1)
        height = len(indices[0]) if len(indices) == 2 else 1
        if len(rows) != height or any(len(row) != width for row in rows):
            raise Unreadable(f"table {group.kind} does not match its index")

    def lookup(self, values):
        for variable in self.variables:
            if variable not in values:
                raise Unreadable(f"no value given for {variable}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows],
                               values[self.variables[0]])
        column = [interpolate(self.indices[1], row, values[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, values[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < x:
        upper += 1
    lower = upper - 1
    share = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Liberty:
    def __init__(self, path):
        root = parse_liberty(path)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise Unreadable(f"{path}: expected one library")
        library = libraries[0]
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: expected one cell")
        self.pins = {}
        for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
            for name in pin.args:
                self.pins[name] = pin

    def arcs(self, name):
        if name not in self.pins:
            raise Unreadable(f"no pin {name}")
        return self.pins[name].children("timing")

    def table(self, arc, kind):
        tables = arc.children(kind)
        if len(tables) != 1:
            return None
        return Table(tables[0], self.templates)


# session log

def session_figures(path):
    text = Path(path).read_text()
    if "view check end" not in text:
        raise Unreadable(f"{path}: the session did not finish")
    figures = {}
    for match in re.finditer(r"^view check path (\S+) (setup|hold|late|early) (rise|fall)\n", text, re.M):
        start = text.find('{"checks"', match.end())
        try:
            report, _ = json.JSONDecoder().raw_decode(text[start:])
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: report after '{match.group().strip()}': {error}")
        figures[match.groups()] = report["checks"]
    latency = re.search(r"^view check latency ([^\n]+)\n(.*?)^view check end", text, re.M | re.S)
    if not latency:
        raise Unreadable(f"{path}: no clock latency report")
    return figures, parse_latency(latency.group(2), path)


def parse_latency(text, path):
    found = {}
    for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
        clock = block.split()[0]
        for edge in ("rise", "fall"):
            match = re.search(rf"^{edge} -> {edge}\n.*?^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.M | re.S)
            if not match:
                raise Unreadable(f"{path}: no {edge} latency for {clock}")
            found[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise Unreadable(f"{path}: latency report without clocks")
    return found


def block_figure(checks, kind, clock):
    # One path a path group is reported, so the worst of them is taken.
    figures = [path_figure(check, kind, clock) for check in checks]
    if not figures:
        return None
    if kind == "early":
        return min(figures, key=lambda figure: figure[0])
    return max(figures, key=lambda figure: figure[0])


def path_figure(check, kind, clock, ps=1e12):
    expected = "check" if kind in ("setup", "hold") else "output_delay"
    if check.get("type") != expected:
        raise Unreadable(f"a {check.get('type')} path where a {expected} path was reported")
    source = check["source_path"]
    data = check["data_arrival_time"] * ps
    # The model's constraints start at the port with its slew, so the delay of
    # the constraints' driving cell into the port is left out.
    if kind in ("setup", "hold"):
        if check.get("source_clock") != clock:
            raise Unreadable(f"path starts on {check.get('source_clock')}, not {clock}")
        port = source[0]["arrival"] * ps
        slew = source[0]["slew"] * ps
        if kind == "setup":
            target = check["target_clock_path"][-1]["arrival"] * ps
            return data - port + check["margin"] * ps - target, slew
        return check["required_time"] * ps - (data - port), slew
    if check.get("target_clock") != clock:
        raise Unreadable(f"path ends on {check.get('target_clock')}, not {clock}")
    return data, None


# comparison

class Results:
    def __init__(self):
        self.lines = []
        self.misses = 0
        self.compared = 0

    def row(self, *fields):
        self.lines.append("  ".join(str(field) for field in fields))

    def compare(self, label, model, block):
        self.compared += 1
        difference = model - block
        limit = TOLERANCE_PS + TOLERANCE_SHARE * abs(block)
        state = "ok" if abs(difference) <= limit else "MISS"
        if state == "MISS":
            self.misses += 1
        self.row(state, label, f"model {model:.2f}", f"block {block:.2f}", f"difference {difference:+.2f}")

    def miss(self, label, reason):
        self.misses += 1
        self.row("MISS", label, reason)


def check_timing(liberty, log, mode, corner, results):
    figures, latency = session_figures(log)
    clock_pins = {name for name, pin in liberty.pins.items() if pin.attributes.get("clock") == "true"}
    for interface, name, clock in sampled_ports(mode):
        label = f"{mode} {corner} {interface} {name}"
        pin = liberty.pins.get(name)
        if pin is None:
            results.miss(label, "not in the model")
            continue
        direction = pin.attributes.get("direction")
        arcs = [arc for arc in liberty.arcs(name) if arc.attributes.get("related_pin") in clock_pins]
        for arc in arcs:
            related = arc.attributes["related_pin"]
            if related != clock:
                results.miss(label, f"arc related to {related}, expected {clock}")
        arcs = [arc for arc in arcs if arc.attributes.get("related_pin") == clock]
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        for kind in kinds:
            for edge in ("rise", "fall"):
                key = (name, kind, edge)
                if key not in figures:
                    raise Unreadable(f"{log}: no report for {name} {kind} {edge}")
                figure = block_figure(figures[key], kind, clock)
                model = model_figure(liberty, pin, arcs, kind, edge)
                tag = f"{label} {kind} {edge}"
                if figure is None and model is None:
                    results.row("ok", tag, "no path in the block and no arc in the model")
                elif figure is None:
                    results.miss(tag, f"model {model:.2f} but no path in the block")
                elif model is None:
                    results.miss(tag, f"block {figure[0]:.2f} but no arc in the model")
                else:
                    value = model(figure[1]) if callable(model) else model
                    results.compare(tag, value, figure[0])
    clock = CORE_CLOCK[mode]
    check_latency(liberty, latency, clock, f"{mode} {corner} clk_core latency at {clock}", results)


def model_figure(liberty, pin, arcs, kind, edge):
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}[kind]
    chosen = [arc for arc in arcs if arc.attributes.get("timing_type") == wanted]
    # The model writes early clock-to-output figures in the arcs with an sdf_cond.
    if kind == "late":
        chosen = [arc for arc in chosen if "sdf_cond" not in arc.attributes]
    if kind == "early":
        chosen = [arc for arc in chosen if "sdf_cond" in arc.attributes]
    if not chosen:
        return None
    if len(chosen) > 1:
        raise Unreadable(f"{len(chosen)} {wanted} arcs at {pin.args[0]}")
    arc = chosen[0]
    if kind in ("setup", "hold"):
        table = liberty.table(arc, f"{edge}_constraint")
        if table is None:
            return None
        return lambda slew: table.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": slew})
    table = liberty.table(arc, f"cell_{edge}")
    if table is None:
        return None
    load = SDC_LOAD_FF + float(pin.attributes.get("capacitance", "nan"))
    return table.lookup({"input_net_transition": 0.0, "total_output_net_capacitance": load})


SDC_LOAD_FF = 4.0


def check_latency(liberty, latency, clock, label, results):
    pin = liberty.pins.get(clock)
    if pin is None:
        results.miss(label, f"no pin {clock} in the model")
        return
    for kind, pick in (("max", max), ("min", min)):
        arcs = [arc for arc in pin.children("timing") if arc.attributes.get("timing_type") == f"{kind}_clock_tree_path"]
        if len(arcs) != 1:
            results.miss(f"{label} {kind}", f"{len(arcs)} {kind}_clock_tree_path arcs in the model")
            continue
        for edge in ("rise", "fall"):
            table = liberty.table(arcs[0], f"cell_{edge}")
            if table is None:
                results.miss(f"{label} {kind} {edge}", "no table in the model")
                continue
            figures = [early_late[0 if kind == "min" else 1] for (name, side), early_late in latency.items() if side == edge]
            results.compare(f"{label} {kind} {edge}", table.lookup({"input_net_transition": 0.0}), pick(figures))


# abstract against the final DEF

def lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = shapes
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def def_pins(path):
    die = None
    units = None
    pins = {}
    inside = False
    current = None
    pending = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = values
                elif line.startswith("PINS "):
                    inside = True
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1]
                pins[current] = []
                pending = []
            elif words[:2] == ["+", "LAYER"]:
                numbers_found = [float(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                pending.append((words[2], numbers_found))
            elif words[:1] == ["+"] and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y = (float(value) for value in re.findall(r"-?\d+", line)[:2])
                orient = words[-2] if words[-1] == ";" else words[-1]
                if orient != "N":
                    raise Unreadable(f"{path}: pin {current} has orientation {orient}")
                for layer, (left, bottom, right, top) in pending:
                    pins[current].append((layer, (x + left, y + bottom, x + right, y + top)))
                pending = []
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    scale = 1.0 / units
    pins = {name: [(layer, tuple(value * scale for value in box)) for layer, box in shapes] for name, shapes in pins.items()}
    return (die[2] * scale - die[0] * scale, die[3] * scale - die[1] * scale), pins


def side(box, size):
    left, bottom, right, top = box
    sides = []
    if left <= POSITION_TOLERANCE_UM:
        sides.append("west")
    if right >= size[0] - POSITION_TOLERANCE_UM:
        sides.append("east")
    if bottom <= POSITION_TOLERANCE_UM:
        sides.append("south")
    if top >= size[1] - POSITION_TOLERANCE_UM:
        sides.append("north")
    return "+".join(sides) or "inside"


def check_abstract(lef, layout, results):
    lef_size, abstract = lef_pins(lef)
    def_size, placed = def_pins(layout)
    if all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip(lef_size, def_size)):
        results.row("ok", f"abstract size {lef_size[0]:g} x {lef_size[1]:g} um equals the die")
    else:
        results.miss("abstract size", f"{lef_size[0]:g} x {lef_size[1]:g} um, die {def_size[0]:g} x {def_size[1]:g} um")
    for name in sorted(set(abstract) ^ set(placed)):
        results.miss(f"pin {name}", "in the abstract only" if name in abstract else "in the layout only")
    counts = {"pins": 0, "sides": {}, "layers": {}}
    for name in sorted(set(abstract) & set(placed)):
        lef_layers = sorted({layer for layer, _ in abstract[name]})
        def_layers = sorted({layer for layer, _ in placed[name]})
        if lef_layers != def_layers:
            results.miss(f"pin {name}", f"layers {','.join(lef_layers)} in the abstract, {','.join(def_layers)} in the layout")
            continue
        if len(placed[name]) == 1:
            layer, box = placed[name][0]
            matches = [shape for shape in abstract[name] if shape[0] == layer]
            if len(matches) != 1:
                results.miss(f"pin {name}", f"{len(matches)} shapes in the abstract, 1 in the layout")
                continue
            lef_box = matches[0][1]
            lef_side, def_side = side(lef_box, lef_size), side(box, def_size)
            if lef_side != def_side:
                results.miss(f"pin {name}", f"{lef_side} edge in the abstract, {def_side} in the layout")
                continue
            if any(abs(a - b) > POSITION_TOLERANCE_UM for a, b in zip(lef_box, box)):
                results.miss(f"pin {name}", f"at {format_box(lef_box)} in the abstract, {format_box(box)} in the layout")
                continue
            counts["sides"][def_side] = counts["sides"].get(def_side, 0) + 1
        counts["layers"][",".join(def_layers)] = counts["layers"].get(",".join(def_layers), 0) + 1
        counts["pins"] += 1
    results.row("ok" if counts["pins"] == len(placed) else "--", f"{counts['pins']} of {len(placed)} pins agree in layer"
                " (and, for single-shape pins, edge and position)")
    results.row("  ", "edges", ", ".join(f"{name} {count}" for name, count in sorted(counts["sides"].items())))
    results.row("  ", "layers", ", ".join(f"{name} {count}" for name, count in sorted(counts["layers"].items())))


def format_box(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Holds the timing models and the abstract against the final layout.")
    parser.add_argument("--ports", metavar="MODE", choices=MODES, help="print the sampled ports and their clocks, for the session")
    parser.add_argument("--clocks", metavar="MODE", choices=MODES, help="print the clocks behind clk_core's port, for the session")
    parser.add_argument("--views", help="folder of xch.lef and xch_MODE_CORNER.lib")
    parser.add_argument("--logs", help="folder of the sessions' logs view_check_MODE_CORNER.log")
    parser.add_argument("--def", dest="layout", help="final DEF")
    parser.add_argument("--liberty", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a model in place of the one in --views")
    parser.add_argument("--lef", help="an abstract in place of the one in --views")
    args = parser.parse_args()

    if args.ports:
        print(" ".join(f"{name} {clock}" for _, name, clock in sampled_ports(args.ports)))
        return 0
    if args.clocks:
        print(f"clk_core {CORE_CLOCK[args.clocks]}")
        return 0
    if not (args.views and args.logs and args.layout):
        parser.error("--views, --logs and --def are needed")

    replaced = dict(item.split("=", 1) for item in args.liberty)
    results = Results()
    try:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                liberty = Liberty(replaced.get(name, Path(args.views) / f"xch_{name}.lib"))
                results.row("--", f"{mode} {corner}")
                check_timing(liberty, Path(args.logs) / f"view_check_{name}.log", mode, corner, results)
        results.row("--", "abstract")
        check_abstract(args.lef or Path(args.views) / "xch.lef", args.layout, results)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print("\n".join(results.lines))
        print(f"view check cannot run: {error}")
        return 1
    print("\n".join(results.lines))
    print(f"{results.compared} figures compared, {results.misses} misses")
    return 1 if results.misses else 0


if __name__ == "__main__":
    sys.exit(main())
