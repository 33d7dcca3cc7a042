#!/usr/bin/env python3
"""Outline ratio of each level and utilization of the partition, from their DEFs.

usage: check_outline.py --partition DEF --top DEF LEF...

The core is the box around the rows and the macros. Utilization counts the
standard cells, taps and macros over that box, and leaves fill and decap
cells out.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

PARTITION_RATIO = 1.4
TOP_RATIO = 1.2
RATIO_TOLERANCE_PCT = 1.0
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 2.0
FILL = re.compile(r"^(FILLER|DECAP)")


def outline(layout):
    x1, y1, x2, y2 = layout["die"]
    return x2 - x1, y2 - y1


def core_box(layout, masters, sites):
    boxes = []
    for row in layout["rows"]:
        height = sites[row["site"]][1]
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            width, height = master["width"], master["height"]
            if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270"):
                width, height = height, width
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    if not boxes:
        raise ValueError("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(layout, masters, sites):
    box = core_box(layout, masters, sites)
    core = (box[2] - box[0]) * (box[3] - box[1])
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in layout["components"].values():
        name = component["master"]
        master = masters[name]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            used["macros"] += area
        elif name.startswith("TAPCELL"):
            used["taps"] += area
        elif not FILL.match(name):
            used["cells"] += area
    return box, core, used


def check_ratio(level, layout, target, failures):
    width, height = outline(layout)
    ratio = height / width
    passed = abs(ratio / target - 1) * 100 <= RATIO_TOLERANCE_PCT
    print("%-12s outline %.3f x %.3f um, %.3f:1 tall (target %.1f:1 within %.0f%%)  %s" % (
        level, width, height, ratio, target, RATIO_TOLERANCE_PCT, "pass" if passed else "FAIL"))
    if not passed:
        failures.append("%s outline %.3f:1" % (level, ratio))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args(argv[1:])
    failures = []
    try:
        masters, sites = layout_def.read_lef(args.lefs)
        partition = layout_def.read(args.partition)
        top = layout_def.read(args.top)
        check_ratio("mussel_core", partition, PARTITION_RATIO, failures)
        check_ratio("mussel_top", top, TOP_RATIO, failures)

        box, core, used = utilization(partition, masters, sites)
        share = 100 * sum(used.values()) / core
        passed = abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
        print("%-12s core (%.3f %.3f) (%.3f %.3f), %.1f um2: cells %.1f, taps %.1f, macros %.1f um2" % (
            "mussel_core", box[0], box[1], box[2], box[3], core, used["cells"], used["taps"], used["macros"]))
        print("%-12s utilization %.1f%% (target %.0f%% within %.0f points)  %s" % (
            "mussel_core", share, UTILIZATION_PCT, UTILIZATION_TOLERANCE, "pass" if passed else "FAIL"))
        if not passed:
            failures.append("partition utilization %.1f%%" % share)
    except (OSError, ValueError, KeyError) as error:
        failures.append("cannot be measured: %s" % error)
    for failure in failures:
        print("  " + failure)
    print("outline-check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
