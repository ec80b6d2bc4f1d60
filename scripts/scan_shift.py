#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
GATED_FLOP = re.compile(r"^DFFASRHQNx")
AND_GATE = re.compile(r"^AND2x")
OR_GATE = re.compile(r"^OR2x")
TIE_HIGH = re.compile(r"^TIEHI")
LOCKUP = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MUX_OWN = re.compile(r"u_clocks\W+u_core_mux\W")
CHAIN_HEADER = ["chain", "position", "kind", "instance", "clock"]
CLOCK_TO_OUTPUT = "0.01"

misses = []


def miss(text):
    misses.append(text)
    print("MISS", text)


def base_of(master):
    match = CELL.match(master)
    return match.group(1) if match else master


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def concat_items(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(item) for item in text[1:-1].split(",")]
    return [net_name(text)] if text else []


# cell models

def read_models(folders):
    modules, primitives, directions = {}, {}, {}
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if not name.endswith((".v", ".sv")) or name in ("dff.v", "empty.v"):
                continue
            text = open(path).read()
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
                primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
                module, body = match.group(1), match.group(2)
                if module in modules or folder != folders[0] and CELL.match(module):
                    continue
                modules[module] = (path, match.group(0))
                pins = {}
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                    words = re.sub(r"\[[^\]]*\]|\blogic\b|\bwire\b|\breg\b", " ", declaration.group(2))
                    for pin in re.findall(r"\w+", words):
                        pins[pin] = declaration.group(1)
                directions[module] = pins
    return modules, primitives, directions


def write_models(path, masters, modules, primitives):
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    written = 0
    for master in sorted(masters):
        match = CELL.match(master)
        if not match:
            continue
        base = match.group(1)
        if PHYSICAL.match(base):
            lines.append(f"module {master};\nendmodule")
            written += 1
            continue
        source = f"{base}_ASAP7_75t_R"
        if source not in modules:
            raise ValueError(f"no cell model for {master}")
        text = modules[source][1].replace(source, master, 1)

        # Flop and latch outputs get a small delay. The clock trees have none in this
        # simulation, so without it a flop behind a deeper branch could sample its
        # neighbour's new value in the same time step.
        if REGISTER.match(base):
            text, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", text)
            if count != 1:
                raise ValueError(f"cannot find the output of {source}")
        lines += ["`celldefine", text, "`endcelldefine"]
        written += 1
    with open(path, "w") as stream:
        stream.write("\n\n".join(lines) + "\n")
    return written


# netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}


def read_netlist(path, top, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    found = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\([^;]*\)\s*;", text, re.M):
        end = re.compile(r"^\s*endmodule\b", re.M).search(text, match.end())
        if end is None:
            raise ValueError(f"{path}: module {net_name(match.group(1))} has no endmodule")
        found[net_name(match.group(1))] = text[match.end():end.start()]
    if top not in found:
        raise ValueError(f"{path}: no module {top} (found {sorted(found)[:5]})")
    if len(found) > 1:
        raise ValueError(f"{path}: {len(found)} modules, a flat netlist has one")
    netlist = Netlist()
    for statement in found[top].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                for bit in bits:
                    netlist.ports[bit] = kind
                    if kind == "input":
                        netlist.drivers[bit] = ("PORT", bit)
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            netlist.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        if name in netlist.instances:
            raise ValueError(f"{path}: instance {name} twice")
        netlist.instances[name] = (master, {pin: net_name(net) for pin, net in pins.items() if net and not net.startswith("{")})
        pin_directions = directions.get(f"{base_of(master)}_ASAP7_75t_R", directions.get(master))
        if pin_directions is None:
            if PHYSICAL.match(base_of(master)):
                continue
            raise ValueError(f"{path}: no model for cell {master} of {name}")
        for pin, net in pins.items():
            if pin not in pin_directions:
                raise ValueError(f"{path}: {master} has no pin {pin} ({name})")
            if pin_directions[pin] != "output":
                continue
            items = concat_items(net)
            for index, item in enumerate(reversed(items)):
                if item in netlist.drivers:
                    raise ValueError(f"{path}: net {item} has two drivers")
                netlist.drivers[item] = (name, pin if len(items) == 1 else f"{pin}[{index}]")
    return netlist


def trace_back(netlist, net, limit=2000):
    """Driver of a net behind buffers and inverters, with the inversions passed."""
    inversions = 0
    for _ in range(limit):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        if driver[0] == "PORT":
            return driver, inversions
        master, pins = netlist.instances[driver[0]]
        base = base_of(master)
        if BUFFER.match(base) or INVERTER.match(base):
            inversions += 1 if INVERTER.match(base) else 0
            net = pins.get("A")
            continue
        return driver, inversions
    return None, inversions


def clock_root(netlist, net, cache):
    """Source of a clock net behind buffers, inverters and clock gates."""
    start = net
    inversions = 0
    path = []
    while True:
        if net in cache:
            root, more = cache[net]
            inversions += more
            break
        path.append((net, inversions))
        driver, passed = trace_back(netlist, net)
        inversions += passed
        if driver is None:
            root = "undriven"
            break
        if driver[0] == "PORT":
            root = driver[1]
            break
        master, pins = netlist.instances[driver[0]]
        if base_of(master).startswith("ICG"):
            net = pins.get("CLK")
            continue
        root = driver[0]
        break
    for seen, before in path:
        cache[seen] = (root, inversions - before)
    return cache[start]


# gated flops

def scan_gate(netlist, pins, source):
    """AND2 on the D of a gated first stage, with its data and enable nets."""
    driver, passed = trace_back(netlist, pins.get("D", ""))
    if driver is None or driver[0] == "PORT" or passed:
        return None
    master, gate_pins = netlist.instances[driver[0]]
    if not AND_GATE.match(base_of(master)):
        return None
    a, b = gate_pins.get("A", ""), gate_pins.get("B", "")
    if source is not None and trace_back(netlist, a)[0] == source:
        return driver[0], a, b
    return driver[0], b, a


def held_off(netlist, net):
    """True where an asynchronous set or reset input is high whenever test_mode is."""
    if net in ("1'b1", "1'h1"):
        return True
    driver, passed = trace_back(netlist, net)
    if driver is None or driver[0] == "PORT" or passed % 2:
        return False
    master, pins = netlist.instances[driver[0]]
    if TIE_HIGH.match(base_of(master)):
        return True
    if not OR_GATE.match(base_of(master)):
        return False
    return any(trace_back(netlist, pins.get(pin, "")) == (("PORT", "test_mode"), 0) for pin in ("A", "B"))


# chain file

def read_chains(path):
    chains = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != CHAIN_HEADER:
            raise ValueError(f"{path}: header {header}, not {CHAIN_HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("flop", "lockup"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, kind, instance, clock = fields
            unescape = lambda text: re.sub(r"\\(.)", r"\1", text)
            chains[int(chain)].append((int(position), kind, unescape(instance), unescape(clock)))
    return chains


def check_structure(netlist, chains):
    scan_ins = sorted((name for name in netlist.ports if re.match(r"^scan_in\[\d+\]$", name)), key=lambda n: int(n[8:-1]))
    count = len(scan_ins)
    if count == 0:
        raise ValueError("the netlist has no scan_in port")
    if sorted(chains) != list(range(count)):
        miss(f"chain file has chains {sorted(chains)}, not 0 to {count - 1}")

    clock_cache = {}
    placed = Counter()
    summary = []
    for chain in sorted(chains):
        elements = chains[chain]
        flops = sum(1 for element in elements if element[1] == "flop")
        lockups = len(elements) - flops

        # a lockup latch shares the position of the flop behind it
        counted = 0
        for index, (position, kind, name, _) in enumerate(elements):
            if position != counted or kind == "lockup" and (index + 1 == len(elements) or elements[index + 1][1] != "flop"):
                miss(f"chain {chain}: {name} has position {position}, not {counted}")
                break
            counted += kind == "flop"
        source = ("PORT", f"scan_in[{chain}]")
        inversions = 0
        previous_root = None
        first_stage = None
        for position, kind, name, clock in elements:
            if name not in netlist.instances:
                miss(f"chain {chain} position {position}: no instance {name} in the netlist")
                source = None
                first_stage = None
                continue
            master, pins = netlist.instances[name]
            base = base_of(master)
            data, into, enable = pins.get("SI", ""), "SI", pins.get("SE", "")
            if kind == "flop":
                placed[name] += 1

                # A flop with an asynchronous set or reset is scanned as a
                # pair: the first stage takes the chain through an AND2 of
                # scan_en on D, and the second stage takes D from the first.
                gated = GATED_FLOP.match(base) is not None
                gate = scan_gate(netlist, pins, source) if gated else None
                if gate is not None:
                    data, into, enable = gate[1], f"the scan input of {gate[0]} on D", gate[2]
                elif gated and first_stage is not None:
                    data, into, enable = pins.get("D", ""), "D", None
                elif not SCAN_FLOP.match(base):
                    miss(f"chain {chain} position {position}: {name} is a {master}, not a scan flop")
                if enable is not None:
                    driver, passed = trace_back(netlist, enable)
                    if driver != ("PORT", "scan_en") or passed % 2:
                        miss(f"chain {chain} position {position}: {'SE' if gate is None else 'the enable input of ' + gate[0]} "
                             f"of {name} does not come from scan_en")
                if gated:
                    for pin in ("SETN", "RESETN"):
                        if not held_off(netlist, pins.get(pin, "")):
                            miss(f"chain {chain} position {position}: {pin} of {name} is not held off in test mode")
                first_stage = name if gate is not None else None
            else:
                if not LOCKUP.match(base):
                    miss(f"chain {chain} position {position}: {name} is a {master}, not a lockup latch")
                data, into = pins.get("D", ""), "D"
                if first_stage is not None:
                    miss(f"chain {chain} position {position}: lockup {name} parts {first_stage} from its second stage")
                first_stage = None
            out = "QN" if kind == "flop" else "Q"
            driver, passed = trace_back(netlist, data)
            if source is not None and driver != source:
                found = "nothing" if driver is None else f"{driver[0]} {driver[1]}"
                miss(f"chain {chain} position {position}: {into} of {name} is driven by {found}, not {source[0]} {source[1]}")
            inversions += passed + (1 if kind == "flop" else 0)
            root, clock_inversions = clock_root(netlist, pins.get("CLK", ""), clock_cache)
            if root != clock:
                miss(f"chain {chain} position {position}: {name} is clocked from {root}, the chain file says {clock}")
            if kind == "flop" and (clock_inversions % 2 == 1) != base.startswith("SDFL"):
                miss(f"chain {chain} position {position}: {name} shifts on the falling edge of {root}")
            if kind == "lockup" and root != previous_root:
                miss(f"chain {chain} position {position}: lockup {name} is not on the launching flop's clock")
            previous_root = root
            source = (name, out)
        if first_stage is not None:
            miss(f"chain {chain} ends on {first_stage}, the first stage of a synchronizer")
        driver, passed = trace_back(netlist, f"scan_out[{chain}]")
        if source is not None and driver != source:
            found = "nothing" if driver is None else f"{driver[0]} {driver[1]}"
            miss(f"chain {chain}: scan_out[{chain}] is driven by {found}, not {source[0]} {source[1]}")
        inversions += passed
        summary.append({"chain": chain, "flops": flops, "lockups": lockups, "invert": inversions % 2})

    lengths = [entry["flops"] for entry in summary] or [0]
    if max(lengths) - min(lengths) > 10:
        miss(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10")

    # every register but the clock mux's own in exactly one chain
    lockups = {element[2] for elements in chains.values() for element in elements if element[1] == "lockup"}
    roots = Counter()
    outside = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not REGISTER.match(base_of(master)) or name in lockups:
            continue
        root, _ = clock_root(netlist, pins.get("CLK", ""), clock_cache)
        roots[root] += 1
        if MUX_OWN.search(name):
            continue
        if placed[name] != 1:
            outside += 1
            miss(f"{name} ({master}, clock {root}) is in {placed[name]} chains")
    for name in placed:
        if name in netlist.instances and not REGISTER.match(base_of(netlist.instances[name][0])):
            miss(f"{name} in the chain file is not a register")
    print("registers by clock root: " + ", ".join(f"{root} {count}" for root, count in sorted(roots.items())))
    print(f"chains: {len(summary)}, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(entry['lockups'] for entry in summary)} lockup latches, {outside} registers outside the chains")
    return summary


# simulation result

def read_trace(log):
    traces = defaultdict(dict)
    for line in log.splitlines():
        match = re.match(r"^trace (\d+) (in|out) ([01xzXZ]+)$", line.strip())
        if match:
            traces[int(match.group(1))][match.group(2)] = match.group(3).lower()
    return traces


def fitting_delays(shifted, seen, minimum):
    """Delays and polarities at which the output repeats the input exactly."""
    inverted = shifted.translate(str.maketrans("01", "10"))
    fits = []
    for delay in range(1, len(seen) - minimum + 1):
        window = seen[delay:]
        for polarity, source in ((0, shifted), (1, inverted)):
            if window == source[:len(window)]:
                fits.append((delay, polarity))
    return fits


def judge(args):
    try:
        structure = json.load(open(os.path.join(args.dir, "structure.json")))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        print(f"FAIL scan_shift: cannot read the inputs: {error}")
        return 1
    for text in structure["misses"]:
        miss(text)
    if args.status == 124:
        miss("simulation timed out")
    elif args.status != 0:
        miss(f"simulation exited with status {args.status}")
    passes = len(re.findall(r"^PASS scan_shift$", log, re.M))
    if passes != 1 or re.search(r"^FAIL", log, re.M):
        miss(f"testbench gave {passes} PASS lines" + (" and a FAIL line" if re.search(r"^FAIL", log, re.M) else ""))

    traces = read_trace(log)
    margin = structure["margin"]
    cycles = None
    for entry in structure["chains"]:
        chain, length, invert = entry["chain"], entry["flops"], entry["invert"]
        trace = traces.get(chain, {})
        if "in" not in trace or "out" not in trace:
            miss(f"chain {chain}: no trace in the simulation log")
            continue
        shifted = "-" + trace["in"]
        seen = "-" + trace["out"]
        cycles = len(trace["in"])
        checked = len(seen) - 1 - length
        if checked < length + margin:
            miss(f"chain {chain}: only {checked} bits came back, fewer than {length} + {margin}")
            continue
        expected = shifted[1:1 + checked]
        if invert:
            expected = expected.translate(str.maketrans("01", "10"))
        if seen[length + 1:length + 1 + checked] == expected:
            continue
        fits = fitting_delays(shifted[1:], seen[1:], margin)
        if fits:
            found = ", ".join(f"{delay} cycles{' inverted' if polarity else ''}" for delay, polarity in fits)
            miss(f"chain {chain}: the pattern comes back after {found}, not {length} cycles{' inverted' if invert else ''}")
        else:
            miss(f"chain {chain}: the pattern does not come back at any delay")

    if misses:
        print(f"FAIL scan_shift: {len(misses)} misses")
        return 1
    print(f"PASS scan_shift: {len(structure['chains'])} chains of {structure['shortest']} to {structure['longest']} flops, "
          f"{cycles} shift cycles")
    return 0


# inputs of the simulation

def prepare(args):
    for name in ("structure.json", "files.f", "scan_shift_params.svh", "cells.v"):
        if os.path.exists(os.path.join(args.dir, name)):
            os.remove(os.path.join(args.dir, name))
    try:
        modules, primitives, directions = read_models([args.models, args.sram_models])
        netlist = read_netlist(args.netlist, args.top, directions)
        chains = read_chains(args.chains)
        summary = check_structure(netlist, chains)
        if not summary:
            raise ValueError("no chains")
        os.makedirs(args.dir, exist_ok=True)
        masters = {master for master, _ in netlist.instances.values()}
        written = write_models(os.path.join(args.dir, "cells.v"), masters, modules, primitives)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_shift: {error}")
        return 2

    lengths = [entry["flops"] for entry in summary]
    edges = 2 * max(lengths) + args.margin
    with open(os.path.join(args.dir, "scan_shift_params.svh"), "w") as stream:
        stream.write(f"localparam int CHAINS = {len(summary)};\n")
        stream.write(f"localparam int EDGES = {edges};\n")
        stream.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
        stream.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(entry["invert"]) for entry in summary) + "};\n")
    sram = sorted({modules[master][0] for master in masters if master in modules and not CELL.match(master)})
    with open(os.path.join(args.dir, "files.f"), "w") as stream:
        for path in [os.path.join(args.dir, "cells.v")] + sram + [args.netlist]:
            stream.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.dir, "structure.json"), "w") as stream:
        json.dump({"netlist": os.path.abspath(args.netlist), "chains_file": os.path.abspath(args.chains),
                   "chains": summary, "margin": args.margin, "edges": edges,
                   "shortest": min(lengths), "longest": max(lengths), "misses": misses}, stream, indent=1)
    print(f"simulation inputs: {written} cell models, {len(sram)} memory models, {edges} shift edges, "
          f"{len(misses)} structural misses")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("netlist")
    setup.add_argument("chains")
    setup.add_argument("--dir", required=True)
    setup.add_argument("--top", default="xch")
    setup.add_argument("--margin", type=int, default=100)
    setup.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    setup.add_argument("--sram-models", default="sim")
    result = commands.add_parser("judge")
    result.add_argument("--dir", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
