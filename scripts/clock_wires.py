#!/usr/bin/env python3
"""Routed length by layer of the clk_core lines, spines and taps in a DEF.

For each net of the upper clock tree (clock_line_*, clock_spine_*,
clock_tap_*, clock_trunk*), prints the routed length on each layer, the share
of it written as TAPER (at the layer's least width, whatever the net's
non-default rule asks) and the half perimeter of the box around its cells.
"""
import argparse
import re
import sys
from collections import defaultdict

NET = re.compile(r"^clock_(line|spine|tap|trunk)\w*_net$|^clock_trunk\w*$")


def read_def(path):
    units = None
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif text.startswith("NETS ") and not text.startswith("NETS ;"):
                section = "nets"
            elif text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.search(r"^- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = name if NET.match(name) else None
                    if current:
                        nets[current] = {"cells": re.findall(r"\( (\S+) \S+ \)", text), "wires": []}
                elif current:
                    nets[current]["wires"].append(text)
                    if text.endswith(";"):
                        current = None
    if units is None:
        sys.exit("no UNITS line in the DEF")
    return units, places, nets


def wire_lengths(wires):
    lengths = defaultdict(float)
    taper = defaultdict(float)
    for text in wires:
        match = re.search(r"(?:ROUTED|NEW) (\w+)( TAPER)?((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", text)
        if not match or "RECT" in text:
            continue
        layer = match.group(1)
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", match.group(3))
        x_last = y_last = None
        for x_text, y_text in points:
            x = x_last if x_text == "*" else int(x_text)
            y = y_last if y_text == "*" else int(y_text)
            if x_last is not None:
                length = abs(x - x_last) + abs(y - y_last)
                lengths[layer] += length
                if match.group(2):
                    taper[layer] += length
            x_last, y_last = x, y
    return lengths, taper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    units, places, nets = read_def(arguments.def_file)
    if not nets:
        sys.exit("no clock line, spine or tap net in the DEF")
    print(f"{'net':28} {'cells':>5} {'box um':>8} {'routed um':>9} {'taper %':>7}  layers um")
    for name in sorted(nets):
        net = nets[name]
        points = [places[cell] for cell in net["cells"] if cell in places]
        if not points:
            sys.exit(f"{name}: no placed cell")
        box = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)) / units
        lengths, taper = wire_lengths(net["wires"])
        total = sum(lengths.values()) / units
        if total == 0:
            sys.exit(f"{name}: no routed wire read")
        share = 100.0 * sum(taper.values()) / sum(lengths.values())
        layers = " ".join(f"{layer} {lengths[layer] / units:.0f}" for layer in sorted(lengths) if lengths[layer] / units >= 1)
        print(f"{name:28} {len(net['cells']):5d} {box:8.1f} {total:9.1f} {share:7.1f}  {layers}")


if __name__ == "__main__":
    main()
