#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOCK_PORTS = {"clk_a", "clk_b", "clk_ring", "clk_scan", "core_rst_n", "ring_rst_n"}
SOUTH_PORTS = re.compile(r"^(ring_in_data|ring_out_data|scan_in|scan_out)\[\d+\]$|^(ring_in_valid|ring_out_valid|frame_sync|test_mode|scan_en)$")
SRAM_FACING = {"fakeram_256x128": "west", "fakeram7_64x256": "east"}
MIRROR = {"N": False, "FN": True, "S": True, "FS": False}

misses = []


def miss(text):
    misses.append(text)
    print("MISS", text)


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(folder):
    sizes, pin_edges = {}, {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(folder, name)).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[macro.group(1)] = (width, height)
            if macro.group(1).startswith("fakeram"):
                xs = [float(x) for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S)
                      if "USE SIGNAL" in pin.group(2)
                      for x in re.findall(r"RECT ([\d.]+)", pin.group(2))]
                pin_edges[macro.group(1)] = "west" if sum(xs) / len(xs) < width / 2 else "east"
    return sizes, pin_edges


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special": set()}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry.group(3))
        design["components"][entry.group(1)] = (entry.group(2), place.groups() if place else None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        layers = re.findall(r"\+ LAYER (\w+)", entry.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group(3))
        design["pins"][entry.group(1)] = (set(layers), tuple(int(v) for v in place.groups()) if place else None)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for rect in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append(tuple(int(v) for v in rect.groups()))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"- (\S+)(.*?);", section, re.S):
        if re.search(r"\b(M8|M9)\b", entry.group(2)):
            miss(f"signal net {entry.group(1)} is routed above M7")
        design["nets"][entry.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.group(2))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special"] = set(re.findall(r"^\s*- (\S+)", special.group(1), re.M))
    return design


def box(design, sizes, name):
    master, (x, y, orient) = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)


def core_of(design, settings):
    units = design["units"]
    margin = float(settings["XCH_CORE_MARGIN"])
    x0, y0, x1, y1 = (value / units for value in design["die"])
    return x0 + margin, y0 + margin, x1 - margin, y1 - margin


def check_outline(floorplan, sizes, settings):
    units = floorplan["units"]
    die = tuple(value / units for value in floorplan["die"])
    frozen = tuple(float(value) for value in settings["DIE_AREA"].split())
    if len(frozen) != 4 or any(abs(a - b) > 1e-3 for a, b in zip(die, frozen)):
        miss(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the frozen outline {settings['DIE_AREA']}")
    frozen_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    if len(frozen_core) != 4 or any(abs(a - b) > 1e-3 for a, b in zip(core_of(floorplan, settings), frozen_core)):
        miss(f"core does not match the frozen core {settings['CORE_AREA']}")
    x0, y0, x1, y1 = core_of(floorplan, settings)
    width, height = x1 - x0, y1 - y0
    if abs(height / width - float(settings["XCH_ASPECT_RATIO"])) > 0.01:
        miss(f"core {width:.2f} x {height:.2f} um is not {settings['XCH_ASPECT_RATIO']}:1 north-south")
    # scan flops count at the size of the flop they replaced, as the outline was sized before the swap
    area = 0.0
    for name, (master, _) in floorplan["components"].items():
        if master.startswith("TAPCELL") or name.endswith("_q") and master.startswith("INV"):
            continue
        plain = re.sub(r"^SDF([HL])x([123])_", r"DFF\1QNx\2_", master)
        plain = re.sub(r"^SDF([HL])x4_", r"DFF\1Qx4_", plain)
        area += sizes[plain][0] * sizes[plain][1]
    utilization = 100 * area / (width * height)
    print(f"floorplan: core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%")
    if abs(utilization - float(settings["XCH_UTILIZATION"])) > 1.0:
        miss(f"floorplan utilization {utilization:.2f}% is not near {settings['XCH_UTILIZATION']}%")


def check_macros(design, sizes, pin_edges, settings):
    macros = {name: master for name, (master, place) in design["components"].items() if master.startswith("fakeram")}
    counts = defaultdict(int)
    for master in macros.values():
        counts[master] += 1
    if dict(counts) != {"fakeram7_256x256": 8, "fakeram_256x128": 2, "fakeram7_64x256": 4}:
        miss(f"macros found: {dict(counts)}")
    boxes = {name: box(design, sizes, name) for name in macros}
    core = core_of(design, settings)
    bank_centre = sum(boxes[n][0] for n, m in macros.items() if m == "fakeram7_256x256") / max(counts["fakeram7_256x256"], 1)
    for name, master in macros.items():
        orient = design["components"][name][1][2]
        facing = pin_edges[master]
        if MIRROR[orient]:
            facing = "east" if facing == "west" else "west"
        wanted = SRAM_FACING.get(master, "east" if boxes[name][0] < bank_centre else "west")
        if facing != wanted:
            miss(f"{name} ({orient}) faces {facing}, not {wanted}")
        x0, y0, x1, y1 = boxes[name]
        if x0 < core[0] or y0 < core[1] or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            miss(f"{name} leaves the core")
    # channels, keep-outs and halos
    units = design["units"]
    channel = float(settings["XCH_MACRO_CHANNEL"])
    halo = float(settings["XCH_MACRO_HALO"])
    blockages = [tuple(v / units for v in rect) for rect in design["blockages"]]
    channels = 0
    for upper, (ux0, uy0, ux1, uy1) in boxes.items():
        below = [(b[3], lower) for lower, b in boxes.items() if min(ux1, b[2]) > max(ux0, b[0]) and b[3] <= uy0]
        for other, (bx0, by0, bx1, by1) in boxes.items():
            if other != upper and min(ux1, bx1) > max(ux0, bx0) and min(uy1, by1) > max(uy0, by0):
                miss(f"{upper} overlaps {other}")
        if not below:
            continue
        top, lower = max(below)
        gap = (max(ux0, boxes[lower][0]), top, min(ux1, boxes[lower][2]), uy0)
        if gap[3] - gap[1] < channel - 1e-6:
            miss(f"channel of {gap[3] - gap[1]:.3f} um between {upper} and {lower}")
        if not any(b[0] <= gap[0] + 1e-6 and b[1] <= gap[1] + 1e-6 and b[2] >= gap[2] - 1e-6 and b[3] >= gap[3] - 1e-6 for b in blockages):
            miss(f"no keep-out in the channel between {upper} and {lower}")
        channels += 1
    row_height = 0.27
    for x, y, end in design["rows"]:
        rx0, ry0, rx1, ry1 = x / units, y / units, end / units, y / units + row_height
        for name, (x0, y0, x1, y1) in boxes.items():
            if min(rx1, x1 + halo) - max(rx0, x0 - halo) > 1e-3 and min(ry1, y1 + halo) - max(ry0, y0 - halo) > 1e-3:
                miss(f"a row reaches into the halo of {name} at y {ry0:.3f}")
                break
    for name, (master, place) in design["components"].items():
        if master.startswith(("fakeram", "TAPCELL")) or place is None:
            continue
        x, y = int(place[0]) / units, int(place[1]) / units
        if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in blockages):
            miss(f"cell {name} sits in a keep-out")
    print(f"macros: {len(macros)} placed, {channels} channels checked")


def check_pins(design, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    core = core_of(design, settings)
    quarter = (core[3] - core[1]) / 4
    links = defaultdict(list)
    for name, (layers, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            if layers != {"M9"}:
                miss(f"supply pin {name} on {sorted(layers)}, not M9")
            continue
        if place is None:
            miss(f"port {name} is not placed")
            continue
        x, y = place[0] / units, place[1] / units
        edge = "west" if x - die[0] < 1 else "east" if die[2] - x < 1 else "south" if y - die[1] < 1 else "north" if die[3] - y < 1 else "inside"
        link = re.match(r"^link(\d)_(rx|tx)_", name)
        if link:
            wanted = "east"
            top = core[3] - int(link.group(1)) * quarter
            if not top - quarter - 0.5 <= y <= top + 0.5:
                miss(f"{name} at y {y:.3f} is outside the quarter of link {link.group(1)}")
            links[link.group(1)].append((y, link.group(2)))
        elif name.startswith("fab_"):
            wanted = "west"
        elif name in CLOCK_PORTS:
            wanted = "south"
            if x - core[0] > 20:
                miss(f"{name} at x {x:.3f} is not at the southwest corner")
        elif SOUTH_PORTS.match(name):
            wanted = "south"
            if x - core[0] > 80:
                miss(f"{name} at x {x:.3f} is not beside the ring")
        else:
            miss(f"port {name} has no side")
            continue
        if edge != wanted:
            miss(f"{name} is on the {edge} edge, not {wanted}")
        allowed = {"M4", "M6"} if wanted in ("east", "west") else {"M5", "M7"}
        if not layers <= allowed:
            miss(f"{name} on {sorted(layers)}")
        if any(LAYERS.index(layer) > LAYERS.index("M7") for layer in layers):
            miss(f"{name} above M7")
    for link, pins in sorted(links.items()):
        kinds = [kind for _, kind in sorted(pins)]
        run = longest = 1
        for previous, kind in zip(kinds, kinds[1:]):
            run = run + 1 if kind == previous else 1
            longest = max(longest, run)
        if longest > 2:
            miss(f"link {link} receive and transmit pins are not interleaved (run of {longest})")
    print(f"pins: {len(design['pins'])} checked")


def check_layers(design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in LAYERS or high not in LAYERS:
        miss(f"routing layers {low} to {high} cannot be read")
    elif LAYERS.index(high) > LAYERS.index("M7") or LAYERS.index(low) > LAYERS.index(high):
        miss(f"signal routing on {low} to {high}, not within M1 to M7")
    if design["special"] - {"VDD", "VSS"}:
        miss(f"special nets other than the supply: {sorted(design['special'] - {'VDD', 'VSS'})}")
    print(f"layers: signal routing {low} to {high}")


def check_chains(design, path, settings):
    chains = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["chain", "position", "kind", "instance", "clock"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in stream:
            chain, position, kind, instance, clock = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), kind, instance))
    count = int(settings["XCH_SCAN_CHAINS"])
    if sorted(chains) != list(range(count)):
        miss(f"chains {sorted(chains)}, not 0 to {count - 1}")
    lengths = [sum(1 for _, kind, _ in chains[c] if kind == "flop") for c in sorted(chains)] or [0]
    if max(lengths) - min(lengths) > 10:
        miss(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10")
    components = design["components"]
    # the reset synchronizers' flops are scanned through a gate on D
    scan_flops = {name for name, (master, _) in components.items()
                  if master.startswith("SDF") or master.startswith("DFFASRHQN") and not re.search(r"u_clocks\W+u_core_mux\W", name)}
    stitched = [instance for c in chains for _, kind, instance in chains[c] if kind == "flop"]
    if len(stitched) != len(set(stitched)) or set(stitched) != scan_flops:
        miss(f"{len(scan_flops)} scan flops in the layout, {len(set(stitched))} in the chains")
    # connectivity through the buffers and inverters that repair may have added
    # (repair buffers with inverter pairs; the shift simulation checks polarity)
    net_of, loads = {}, defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def reaches(net, target):
        seen, todo = set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if (inst, pin) == target:
                    return True
                master = components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master) and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return False

    broken = 0
    for c in sorted(chains):
        net = net_of.get(("PIN", f"scan_in[{c}]"))
        for _, kind, instance in chains[c]:
            into, out = ("SI", "QN") if kind == "flop" else ("D", "Q")
            targets = [(instance, into)]
            if components.get(instance, ("",))[0].startswith("DFFASRHQN"):
                # back from D through the buffers and inverters that repair may have added
                gates, net_d, seen = [], net_of.get((instance, "D")), set()
                while net_d is not None and net_d not in seen and not gates:
                    seen.add(net_d)
                    drivers = [inst for inst, pin in loads[net_d] if pin == "Y"]
                    gates = [inst for inst in drivers if components.get(inst, ("",))[0].startswith("AND2")]
                    repeaters = [inst for inst in drivers if re.match(r"^(BUF|HB|INV|CKINV)", components.get(inst, ("",))[0])]
                    net_d = net_of.get((repeaters[0], "A")) if repeaters and not gates else None
                targets = [(gate, pin) for gate in gates for pin in ("A", "B")] or [(instance, "D")]
            if net is None or not any(reaches(net, target) for target in targets):
                broken += 1
                miss(f"chain {c} does not reach {instance}")
                break
            net = net_of.get((instance, out))
        else:
            if net is None or not reaches(net, ("PIN", f"scan_out[{c}]")):
                broken += 1
                miss(f"chain {c} does not reach scan_out[{c}]")
    print(f"chains: {len(chains)}, {min(lengths)} to {max(lengths)} flops, {broken} broken")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("config")
    parser.add_argument("chains")
    parser.add_argument("--floorplan")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()
    floorplan_def = args.floorplan or os.path.join(os.path.dirname(args.placed), "xch_floorplan.def")
    try:
        settings = read_config(args.config)
        sizes, pin_edges = read_lefs(args.lef_dir)
        placed = read_def(args.placed)
        floorplan = read_def(floorplan_def)
        check_outline(floorplan, sizes, settings)
        check_macros(placed, sizes, pin_edges, settings)
        check_pins(placed, settings)
        check_layers(placed, settings)
        check_chains(placed, args.chains, settings)
    except (OSError, KeyError, ValueError, AttributeError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL cannot read the layout or settings: {error!r}")
        return 2
    if misses:
        print(f"FAIL {len(misses)} misses")
        return 1
    print("PASS floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
