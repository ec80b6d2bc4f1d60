#!/usr/bin/env python3

import re
import sys

PHASES = re.compile(r"^rate switch: shortest high phase ([\d.]+) ps at [\d.]+ ps, "
                    r"shortest low phase ([\d.]+) ps at [\d.]+ ps, limit ([\d.]+) ps$")
COUNTS = re.compile(r"^rate switch: (\d+) of (\d+) switches, (\d+) frames, "
                    r"(\d+) beats in, (\d+) beats out, (\d+) flits$")
VERDICT = re.compile(r"^(PASS|FAIL) rate switch")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rate_switch_check.py LOG EXIT_STATUS")
    log_path, status = sys.argv[1], int(sys.argv[2])
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL rate switch: cannot read the log: {error}")
        return 1

    misses = []
    if status == 124:
        misses.append("the simulation timed out")
    elif status != 0:
        misses.append(f"the simulation exited with status {status}")

    phases = [PHASES.match(line) for line in lines]
    phases = [match for match in phases if match]
    counts = [COUNTS.match(line) for line in lines]
    counts = [match for match in counts if match]
    verdicts = [VERDICT.match(line) for line in lines]
    verdicts = [match.group(1) for match in verdicts if match]

    if len(phases) != 1:
        misses.append(f"{len(phases)} lines of shortest phases, 1 expected")
    else:
        high, low, limit = (float(value) for value in phases[0].groups())
        print(f"shortest high phase {high:.2f} ps, shortest low phase {low:.2f} ps (limit {limit} ps)")
        if min(high, low) < limit:
            misses.append("a clk_core phase is shorter than the limit")

    if len(counts) != 1:
        misses.append(f"{len(counts)} lines of counts, 1 expected")
    else:
        switches, planned, frames, beats_in, beats_out, flits = (int(value) for value in counts[0].groups())
        print(f"{switches} switches, {frames} frames, {beats_out} beats out, {flits} flits")
        if switches != planned or switches == 0:
            misses.append(f"{switches} of {planned} switches")
        if beats_out == 0 or beats_out > beats_in:
            misses.append(f"{beats_out} beats out for {beats_in} beats in")

    if verdicts != ["PASS"]:
        misses.append(f"verdict lines {verdicts}, one PASS expected")

    for miss in misses:
        print(f"error: {miss}")
    print("FAIL rate switch" if misses else "PASS rate switch")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
