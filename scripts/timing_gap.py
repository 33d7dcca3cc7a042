#!/usr/bin/env python3
"""Compare two dumps of scripts/timing_gap.tcl: endpoint slack and register
clock arrival, the second run against the first.

usage: timing_gap.py LABEL FIRST SECOND
"""

import statistics
import sys


def read_dump(path):
    slacks = {}
    clocks = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("slack", "clock"):
                sys.exit(f"timing-gap: FAIL, {path} line {number} is not understood: {line.strip()}")
            value = float(fields[2])
            if fields[0] == "slack":
                slacks[fields[1]] = value
            else:
                clocks[fields[1]] = value
    if not slacks or not clocks:
        sys.exit(f"timing-gap: FAIL, {path} holds no slacks or no clock arrivals")
    return slacks, clocks


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(share * len(ordered))))]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    label, first_path, second_path = sys.argv[1:]
    first_slacks, first_clocks = read_dump(first_path)
    second_slacks, second_clocks = read_dump(second_path)

    common = sorted(set(first_slacks) & set(second_slacks))
    if len(common) < 0.9 * len(first_slacks):
        sys.exit(f"timing-gap: FAIL, only {len(common)} of {len(first_slacks)} endpoints in both dumps")
    gaps = [second_slacks[pin] - first_slacks[pin] for pin in common]
    near = [second_slacks[pin] - first_slacks[pin] for pin in common if first_slacks[pin] < 30.0]
    clock_common = sorted(set(first_clocks) & set(second_clocks))
    clock_gaps = [second_clocks[pin] - first_clocks[pin] for pin in clock_common]

    print(f"{label}: worst slack {min(first_slacks.values()):.2f} ps, then {min(second_slacks.values()):.2f} ps")
    print(f"{label}: slack change at {len(gaps)} endpoints: mean {statistics.mean(gaps):+.2f}, "
          f"0.1% {quantile(gaps, 0.001):+.2f}, 1% {quantile(gaps, 0.01):+.2f}, "
          f"99% {quantile(gaps, 0.99):+.2f} ps")
    if near:
        print(f"{label}: at the {len(near)} endpoints under 30 ps first: mean {statistics.mean(near):+.2f}, "
              f"worst {min(near):+.2f}, 1% {quantile(near, 0.01):+.2f} ps")
    print(f"{label}: clock arrival change at {len(clock_gaps)} registers: mean {statistics.mean(clock_gaps):+.2f}, "
          f"from {min(clock_gaps):+.2f} to {max(clock_gaps):+.2f} ps")


if __name__ == "__main__":
    main()
