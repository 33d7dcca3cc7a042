#!/usr/bin/env python3
"""Share of SLVT cells in each level's layout.

usage: check_vt.py LEVEL=DEF...

Every standard cell with a function counts, and tap, fill and decap cells,
macros and partitions are left out. The check fails when SLVT cells are more
than 28% of a level's cells.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

SLVT_LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    counts = collections.Counter()
    others = collections.Counter()
    for component in layout_def.read(path)["components"].values():
        master = component["master"]
        flavour = FLAVOUR.search(master)
        if not flavour or PHYSICAL.match(master):
            others[master] += 1
        else:
            counts[FLAVOUR_NAMES[flavour.group(1)]] += 1
    return counts, others


def main(argv):
    pairs = [arg.split("=", 1) for arg in argv[1:]]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        print(__doc__)
        return 2
    failed = False
    print("%-12s %8s %8s %8s %8s  %s" % ("level", "cells", "LVT", "SLVT", "SLVT %", "result"))
    for level, path in pairs:
        try:
            counts, others = count(path)
        except (OSError, ValueError) as error:
            print("%-12s cannot be counted: %s" % (level, error))
            failed = True
            continue
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total if total else 100.0
        passed = total > 0 and share <= SLVT_LIMIT_PCT
        failed |= not passed
        print("%-12s %8d %8d %8d %8.1f  %s" % (level, total, counts["LVT"], counts["SLVT"], share,
                                               "pass" if passed else "FAIL"))
        extra = sorted(set(counts) - {"LVT", "SLVT"})
        if extra:
            print("%-12s also %s" % ("", ", ".join("%d %s" % (counts[name], name) for name in extra)))
        if others:
            print("%-12s not counted: %s" % ("", ", ".join("%d %s" % (n, m) for m, n in sorted(others.items()))))
    print("vt-check: %s (SLVT at most %.0f%% of each level's cells)" % ("FAIL" if failed else "PASS", SLVT_LIMIT_PCT))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
