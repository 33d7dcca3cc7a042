#!/usr/bin/env python3
"""Placed cells of each level and of the whole block, by origin."""

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# the router's hold repair names each buffer hold<serial>
HOLD_NAME = re.compile(r"^hold\d+$")

# the tree builder's buffers and dummy loads
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d)")

# spare groups, spare_<group>_<type>_<count>
SPARE_NAME = re.compile(r"^spare_\d{2,}_([A-Za-z0-9]+)_\d+$")
SPARE_TYPES = ("TIELOx1", "TIEHIx1", "INVx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1", "XOR2x1",
               "BUFx2", "SDFHx1")
SPARE_LIBRARY = "_ASAP7_75t_L"

PHYSICAL = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP", None)}
PLACED = {"PLACED", "FIXED", "COVER"}
CELL_CLASSES = ("logic", "hold", "clock", "other", "spare")
HEADINGS = ("level", "logic", "hold buffers", "clock tree", "other repair", "spares", "placed cells", "SRAMs",
            "partitions", "specification")


class CountError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", macro.group(2), re.M)
            if kind is None:
                raise CountError("%s gives macro %s no class" % (path, macro.group(1)))
            kind = (kind.group(1), kind.group(2))
            masters[macro.group(1)] = ("ENDCAP", None) if kind[0] == "ENDCAP" else kind
    return masters


def name_pattern(word, serial):
    while word.endswith("]") and word.count("]") > word.count("["):
        word = word[:-1]
    word = word.strip('"')
    parts = re.split(r"\$\{\w+\}|\$\w+|\[[^\]]*\]", word)
    if not "".join(parts):
        return None
    return re.compile("^" + ".+".join(re.escape(part) for part in parts) + serial + "$")


def flow_names(folder):
    """Names that the flow's own scripts give the cells they create."""
    patterns = []
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        with open(path) as handle:
            text = "\n".join(line for line in handle if not line.lstrip().startswith("#"))

        # insert_buffer adds a serial number to the name it is given
        for match in re.finditer(r"-buffer_name\s+(\S+)", text):
            patterns.append(name_pattern(match.group(1), r"\d*"))

        # a bare variable recreates an instance under its own name (scan swap)
        for match in re.finditer(r"odb::dbInst_create\s+\S+\s+\S+\s+(\"[^\"]*\"|\S+)", text):
            patterns.append(name_pattern(match.group(1), ""))
    return [pattern for pattern in patterns if pattern is not None]


def read_def(path):
    """Design name, placed components and the instances with a pin on a clock net."""
    design = None
    components = {}
    clock_instances = set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()

            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise CountError("%s: unreadable component '%s'" % (path, statement.strip()))
                status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)", statement)
                source = re.search(r"\+ SOURCE (\w+)", statement)
                components[words[1].replace("\\", "")] = {
                    "master": words[2],
                    "status": status.group(1) if status else None,
                    "source": source.group(1) if source else None,
                }
                statement = ""
                continue

            # connections and USE come before the wires of a net
            if text.startswith("- "):
                statement = text
            elif statement and not text.startswith("+ ROUTED") and not text.startswith("NEW"):
                statement += " " + text
            else:
                statement = ""
                continue
            if text.endswith(";") or re.search(r"\+ USE \w+", statement):
                if re.search(r"\+ USE CLOCK\b", statement):
                    head = statement.split("+", 1)[0]
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance != "PIN":
                            clock_instances.add(instance.replace("\\", ""))
                statement = ""
    if design is None or not components:
        raise CountError("%s has no design name or no components" % path)
    return design, components, clock_instances


def components_text(names):
    return "1 component" if len(names) == 1 else "{:,} components".format(len(names))


def classify(design, components, clock_instances, masters, designs, synthesized, created):
    counts = collections.Counter()
    partitions = collections.Counter()
    unclassified = []
    ambiguous = []
    strays = []
    for name, component in components.items():
        master = component["master"]
        if component["status"] not in PLACED:
            raise CountError("%s: %s (%s) is not placed" % (design, name, master))
        kind = masters.get(master)
        cell = kind is not None and kind[0] == "CORE" and kind not in PHYSICAL
        added = cell and (component["source"] == "TIMING" or any(p.match(name) for p in created))
        hold = bool(HOLD_NAME.match(name))
        on_clock = name in clock_instances
        spare = SPARE_NAME.match(name)
        if spare and (spare.group(1) not in SPARE_TYPES or master != spare.group(1) + SPARE_LIBRARY):
            strays.append("%s (%s)" % (name, master))
        rules = {
            "partition": master in designs and master != design,
            "sram": kind is not None and kind[0] == "BLOCK",
            "fill": kind in PHYSICAL,
            "logic": cell and name in synthesized,
            "hold": added and hold,
            "clock": added and on_clock,
            "other": added and not hold and not on_clock,
            "spare": cell and spare is not None,
        }
        matched = [rule for rule, holds in rules.items() if holds]
        if not matched:
            reason = ("master %s is in no LEF" % master if kind is None and master not in designs
                      else "not in the synthesized netlist and not added by layout")
            unclassified.append("%s (%s, %s)" % (name, master, reason))
            continue
        if len(matched) == 1 and TREE_NAME.match(name) and matched != ["clock"]:
            matched.append("clock by its name")
        if len(matched) > 1:
            ambiguous.append("%s (%s, %s)" % (name, master, " and ".join(matched)))
            continue
        counts[matched[0]] += 1
        if matched == ["partition"]:
            partitions[master] += 1

    if unclassified:
        raise CountError("%s: %s in no class, first %s" % (design, components_text(unclassified), unclassified[0]))
    if ambiguous:
        raise CountError("%s: %s in more than one class, first %s" % (design, components_text(ambiguous), ambiguous[0]))
    if strays:
        raise CountError("%s: %s named as spares but not on that type's master in the spare mix, first %s" % (
            design, components_text(strays), strays[0]))
    counts["cells"] = sum(counts[name] for name in CELL_CLASSES)
    return counts, partitions


def signoff_cells(design, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        expected = report["figures"]["placed_cells"]
        top = report["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CountError("%s: no placed_cells from sign-off report %s (%s)" % (design, path, error))
    if not isinstance(expected, int):
        raise CountError("%s: placed_cells in %s is %r, not a count" % (design, path, expected))
    if top != design:
        raise CountError("%s: sign-off report %s is of %s" % (design, path, top))
    return expected


def block_counts(design, levels, partitions):
    total = collections.Counter(levels[design])
    for master, instances in partitions[design].items():
        for key, value in block_counts(master, levels, partitions).items():
            total[key] += instances * value
    return total


def table(rows):
    widths = [max(len(str(row[column])) for row in rows + [HEADINGS]) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column in (0, len(widths) - 1) else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(HEADINGS), rule] + [line(row) for row in rows] + [rule]) + "\n"


def row(label, counts, target):
    specification = "about {:,} cells, {} SRAMs".format(*target) if target else ""
    values = [counts[name] for name in CELL_CLASSES + ("cells", "sram", "partition")]
    return [label] + ["{:,}".format(value) for value in values] + [specification]


def main(argv):
    parser = argparse.ArgumentParser(description="placed cells by origin")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("DEF", "NETLIST", "REPORT"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flow-scripts", default=None)
    parser.add_argument("--target", action="append", default=[], help="DESIGN=CELLS:SRAMS, or block=CELLS:SRAMS")
    parser.add_argument("--output", default=None)
    args = parser.parse_args(argv[1:])

    try:
        targets = {}
        for text in args.target:
            match = re.match(r"^(\S+)=(\d+):(\d+)$", text)
            if match is None:
                raise CountError("target %s is not DESIGN=CELLS:SRAMS" % text)
            targets[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        masters = read_lefs(args.lef)
        created = flow_names(args.flow_scripts) if args.flow_scripts else []

        layouts = {}
        for def_path, netlist_path, report_path in args.level:
            design, components, clock_instances = read_def(def_path)
            if design in layouts:
                raise CountError("%s is given twice" % design)
            layouts[design] = (components, clock_instances, netlist_path, report_path)

        levels = {}
        partitions = {}
        for design, (components, clock_instances, netlist_path, report_path) in layouts.items():
            modules = netlist.read([netlist_path])
            if design not in modules:
                raise CountError("%s: %s has no module %s" % (design, netlist_path, design))
            synthesized = set(modules[design].instances)
            counts, partitions[design] = classify(design, components, clock_instances, masters, set(layouts),
                                                  synthesized, created)
            expected = signoff_cells(design, report_path)
            if counts["cells"] != expected:
                raise CountError("{}: {:,} placed standard cells, but sign-off's placed_cells is {:,} ({})".format(
                    design, counts["cells"], expected, report_path))
            levels[design] = counts

        roots = [design for design in levels if not any(design in used for used in partitions.values())]
        if len(roots) != 1:
            raise CountError("the levels form %d blocks, not one" % len(roots))
    except (CountError, OSError, ValueError) as error:
        print("cell_counts: %s" % error, file=sys.stderr)
        return 1

    rows = [row(design, counts, targets.get(design)) for design, counts in levels.items()]
    parts = ", ".join("%d %s" % (count, master) for master, count in sorted(partitions[roots[0]].items()))
    label = "block (%s and %s)" % (roots[0], parts) if parts else "block (%s)" % roots[0]
    rows.append(row(label, block_counts(roots[0], levels, partitions), targets.get("block")))
    text = table(rows)
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
