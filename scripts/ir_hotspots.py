#!/usr/bin/env python3
"""Hot spots of a static IR analysis: the worst drop, where, and on which layer.

usage: ir_hotspots.py IR_DIR DEF VOLTS [--nets VDD,VSS] [--top N] [--lef LEF]...

IR_DIR holds the sign-off run's NET.voltage.csv files (instance, terminal,
layer, x, y, voltage). The placed blocks of DEF, sized by the MACRO SIZE of
their masters in the --lef files, name each node by the partition instance or
SRAM that it lies in, and any other node lies in the rows. For a power net the
drop is VOLTS minus the node's voltage, and for a ground net the node's
voltage. A file that is missing, empty or has a line that cannot be read fails
the script, and so does a block whose master no LEF sizes.
"""

import argparse
import csv
import re
import sys


def macro_boxes(def_path):
    """Boxes of the level's block instances: partitions and SRAMs."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    for m in re.finditer(r"^    - (\S+) (mussel_core|fakeram_\w+|ram_1r1w_\w+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)",
                                text, re.M):
        sizes[m.group(1)] = (m.group(2), float(m.group(3)) / scale,
                                    float(m.group(4)) / scale, m.group(5))
    return sizes


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        found = 0
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    found += 1
                elif words[:1] == ["END"] and words[1:] == [macro]:
                    macro = None
        if not found:
            raise ValueError("%s sizes no macro" % path)
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("def_path")
    parser.add_argument("volts", type=float)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose MACRO SIZE gives the outline of a block, to name the nodes inside it")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
    except (OSError, IndexError, ValueError) as error:
        print("ir-hotspots: cannot read the block sizes (%s)" % error)
        return 1
    blocks = []
    for name, (master, x, y, orient) in macro_boxes(args.def_path).items():
        if master not in sizes:
            print("ir-hotspots: no LEF gives the size of %s (%s)" % (master, name))
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((name, x, y, x + width, y + height))

    def place(x, y):
        for name, x0, y0, x1, y1 in blocks:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return "the rows"

    status = 0
    for net in args.nets.split(","):
        path = "%s/%s.voltage.csv" % (args.ir_dir, net)
        ground = net.startswith("VSS")
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            print("ir-hotspots %s: cannot read %s (%s)" % (net, path, error))
            status = 1
            continue
        if not rows:
            print("ir-hotspots %s: %s is empty" % (net, path))
            status = 1
            continue
        nodes = []
        for row in rows:
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                print("ir-hotspots %s: unreadable line %s" % (net, row))
                status = 1
                break
            drop = volts if ground else args.volts - volts
            nodes.append((drop, row["Layer"], x, y, row["Instance"]))
        else:
            nodes.sort(reverse=True)
            drop, layer, x, y, inst = nodes[0]
            print("%s worst drop %.2f mV (%.3f%% of %.2f V) on %s at (%.2f, %.2f) um, in %s, instance %s" % (
                net, 1000 * drop, 100 * drop / args.volts, args.volts, layer, x, y, place(x, y), inst))
            worst_by_layer = {}
            for node in nodes:
                worst_by_layer.setdefault(node[1], node)
            for layer in sorted(worst_by_layer):
                drop, _, x, y, _ = worst_by_layer[layer]
                print("%s   %-4s worst %.2f mV at (%.2f, %.2f) in %s" % (net, layer, 1000 * drop, x, y, place(x, y)))
            by_place = {}
            for node in nodes:
                by_place.setdefault(place(node[2], node[3]), node)
            for name in sorted(by_place, key=lambda n: -by_place[n][0])[:args.top]:
                drop, layer, x, y, _ = by_place[name]
                print("%s   worst in %-24s %.2f mV on %s at (%.2f, %.2f)" % (net, name, 1000 * drop, layer, x, y))
    return status


if __name__ == "__main__":
    sys.exit(main())
