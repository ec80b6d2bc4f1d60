#!/usr/bin/env python3
"""Measure clk_core insertion delay and skew on a database with a built clock tree.

Insertion is the latest arrival, at the late derate, of the clock edge on
which each clk_core sink acts (registers and SRAM clock pins), counted from
the clock pins at the corner with the mux included. Skew is the spread of
those arrivals over every sink in one corner and mode. Port skew is the
largest distance of a register on a clk_core data port's path from the mean
of all such registers, each at the midpoint of its early and late arrival;
it stands in for the sign-off clocks check, whose extraction prices the
lines' wide rule at the least width. Each corner and mode
is read in a session of its own. The run fails when a figure is over its
limit or when anything cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_insertion.tcl")
LINE = re.compile(r"^clock_insertion corner=(\S+) sinks=(\d+) insertion=(\S+) earliest=(\S+) "
                  r"skew=(\S+) other_edge=(\S+) latest_pin=(\S+) earliest_pin=(\S+) port_registers=(\d+) "
                  r"port_mean=(\S+) port_skew=(\S+) port_skew_register=(\S+) period=(\S+)$")


def pairs(values, what):
    found = {}
    for value in values:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            sys.exit(f"clock_insertion: {what} must be NAME=VALUE, not {value!r}")
        found[key] = rest
    return found


def measure(args, mode, sdc, corner, libs):
    env = dict(os.environ)
    env.update(CLOCK_CORNER=corner, CLOCK_LIBS=libs, CLOCK_DB=args.db, CLOCK_SDC=sdc,
               CLOCK_RC=args.rc, CLOCK_SPEF=args.spef.get(corner, ""))
    command = [*args.tool.split(), "-exit", "-no_init", "-threads", str(args.threads), SCRIPT]
    try:
        done = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{mode} {corner}: {error}"
    found = [LINE.match(line) for line in done.stdout.splitlines()]
    found = [match for match in found if match]
    if done.returncode != 0 or len(found) != 1:
        tail = "\n".join((done.stdout + done.stderr).splitlines()[-8:])
        return None, f"{mode} {corner}: exit {done.returncode}\n{tail}"
    match = found[0]
    return {
        "mode": mode,
        "corner": match.group(1),
        "sinks": int(match.group(2)),
        "insertion": float(match.group(3)),
        "earliest": float(match.group(4)),
        "skew": float(match.group(5)),
        "other_edge": float(match.group(6)),
        "latest_pin": match.group(7),
        "earliest_pin": match.group(8),
        "port_registers": int(match.group(9)),
        "port_mean": float(match.group(10)),
        "port_skew": float(match.group(11)),
        "port_skew_register": match.group(12),
        "period": float(match.group(13)),
    }, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tool", required=True, help="command that runs the timing session")
    parser.add_argument("--db", required=True, help="database with the clock tree")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, once for each rate mode")
    parser.add_argument("--libs", action="append", default=[],
                        help="CORNER=FILES (Liberty files separated by spaces), once for each corner")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, parasitics of a routed database")
    parser.add_argument("--rc", required=True, help="script that sets the layer and wire RC for estimates")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps (default: 350)")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps (default: 80)")
    parser.add_argument("--port-skew-percent", type=float, default=5.0,
                        help="largest distance of a port register from their mean, in percent of the period (default: 5)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each session")
    args = parser.parse_args()

    modes = pairs(args.sdc, "--sdc")
    corners = pairs(args.libs, "--libs")
    args.spef = pairs(args.spef, "--spef")
    if not modes or not corners:
        sys.exit("clock_insertion: give at least one --sdc and one --libs")

    results = []
    errors = []
    for mode, sdc in modes.items():
        for corner, libs in corners.items():
            result, error = measure(args, mode, sdc, corner, libs)
            if error:
                errors.append(error)
            else:
                results.append(result)

    print(f"{'mode':8} {'corner':7} {'sinks':>6} {'insertion':>10} {'earliest':>9} {'skew':>6} {'other edge':>10} "
          f"{'ports':>6} {'port mean':>9} {'port skew':>9}  latest sink")
    for result in results:
        print(f"{result['mode']:8} {result['corner']:7} {result['sinks']:6d} {result['insertion']:10.1f} "
              f"{result['earliest']:9.1f} {result['skew']:6.1f} {result['other_edge']:10.1f} "
              f"{result['port_registers']:6d} {result['port_mean']:9.1f} {result['port_skew']:9.1f}  {result['latest_pin']}")

    misses = []
    counts = {result["sinks"] for result in results}
    if len(counts) > 1:
        misses.append(f"sink counts differ between sessions: {sorted(counts)}")
    for result in results:
        where = f"{result['mode']} {result['corner']}"
        if result["insertion"] > args.insertion_limit:
            misses.append(f"{where}: insertion {result['insertion']:.1f} ps over {args.insertion_limit:g} ps "
                          f"at {result['latest_pin']}")
        port_limit = args.port_skew_percent / 100 * result["period"]
        if result["port_skew"] > port_limit:
            misses.append(f"{where}: port skew {result['port_skew']:.1f} ps over {port_limit:.1f} ps "
                          f"at {result['port_skew_register']}")
        if result["skew"] > args.skew_limit:
            misses.append(f"{where}: skew {result['skew']:.1f} ps over {args.skew_limit:g} ps "
                          f"({result['earliest_pin']} to {result['latest_pin']})")
    for error in errors:
        print(f"ERROR {error}")
    for miss in misses:
        print(f"FAIL {miss}")
    if errors or misses:
        return 1
    print(f"PASS insertion within {args.insertion_limit:g} ps, skew within {args.skew_limit:g} ps "
          f"and port skew within {args.port_skew_percent:g}% of the period in {len(results)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
