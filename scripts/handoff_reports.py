#!/usr/bin/env python3
"""Power-virus activity, power and IR drop of one level, from its two sign-off runs, for the hand-off."""

import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_hotspots import lef_sizes, macro_boxes  # noqa: E402

RUNS = [("workload", "", 8), ("workload4", "_workload4", 4)]
RAILS = ["VDD", "VSS"]
WORST_NODES = 20
PHYSICAL = re.compile(r"FILLER|TAP|PHY")


class HandoffError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise HandoffError("cannot read %s (%s)" % (path, error.strerror))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def load_run(level, suffix, run_dir, def_path):
    run = {"name": level + suffix, "dir": run_dir}
    try:
        report = json.loads(read_text(os.path.join(run_dir, "report.json")))
        run["figures"] = report["figures"]
        run["checks"] = report["checks"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError):
        raise HandoffError("%s/report.json has no figures, checks or inputs" % run_dir)

    # the run must have read the layout that is handed off
    layout = os.path.realpath(def_path)
    recorded = [digest for name, digest in inputs.items() if os.path.realpath(name) == layout]
    if not recorded:
        raise HandoffError("%s read no layout at %s" % (run["name"], def_path))
    current = sha256(def_path)
    if recorded[0] != current:
        raise HandoffError("%s was run on another layout than %s (sha256 %s, now %s)" % (
            run["name"], def_path, recorded[0][:12], current[:12]))

    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "ir_drop_mv"]
    missing = [name for name in names if not isinstance(run["figures"].get(name), (int, float))]
    if missing:
        raise HandoffError("%s/report.json lacks %s" % (run_dir, ", ".join(missing)))

    # window of the activity, as the bench printed it for sign-off
    bench = read_text(os.path.join(run_dir, "activity", "run.log"))
    window = {}
    for key in ("power_from_ns", "power_to_ns"):
        match = re.search(r"^FIGURE %s (\S+)" % key, bench, re.M)
        if not match:
            raise HandoffError("%s/activity/run.log has no %s" % (run_dir, key))
        window[key] = float(match.group(1))
    run["from_ns"], run["to_ns"] = window["power_from_ns"], window["power_to_ns"]
    if abs(run["to_ns"] - run["from_ns"] - run["figures"]["workload_ns"]) > 0.5:
        raise HandoffError("%s: window %g to %g ns is not the %g ns that power was averaged over" % (
            run["name"], run["from_ns"], run["to_ns"], run["figures"]["workload_ns"]))

    # annotated pins
    match = re.search(r"^PINS (\d+)$", read_text(os.path.join(run_dir, "power", "power.log")), re.M)
    if not match or int(match.group(1)) == 0:
        raise HandoffError("%s/power/power.log has no pin count" % run_dir)
    run["pins"] = int(match.group(1))
    unannotated = read_text(os.path.join(run_dir, "power", "unannotated.txt"))
    run["unannotated"] = sum(1 for line in unannotated.splitlines() if line.strip())

    # liberty power of each instance
    run["instances"] = []
    path = os.path.join(run_dir, "power", "instances.tsv")
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                run["instances"].append((row["instance"], row["cell"], 1000 * float(row["total_w"])))
    except (OSError, KeyError, TypeError, ValueError):
        raise HandoffError("cannot read %s" % path)

    activity = os.path.join(run_dir, "activity", "activity.tcl")
    if not os.path.isfile(activity) or os.path.getsize(activity) == 0:
        raise HandoffError("%s is missing or empty" % activity)
    run["activity"] = activity

    for rail in RAILS:
        run[rail] = read_nodes(os.path.join(run_dir, "ir", "%s.voltage.csv" % rail))
    return run


def read_nodes(path):
    nodes = []
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                nodes.append((float(row["Voltage"]), row["Layer"], float(row["X location"]),
                              float(row["Y location"]), row["Instance"].replace("\\", "")))
    except OSError as error:
        raise HandoffError("cannot read %s (%s)" % (path, error.strerror))
    except (KeyError, TypeError, ValueError):
        raise HandoffError("%s has a line that cannot be read" % path)
    if not nodes:
        raise HandoffError("%s is empty" % path)
    return nodes


def write_activity(level, runs, period_ns, out_dir):
    rows = []
    for run, (workload, _, limit) in zip(runs, RUNS):
        name = "%s_activity_%s.tcl.gz" % (level, workload)
        with open(run["activity"], "rb") as source, open(os.path.join(out_dir, name), "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as target:
                shutil.copyfileobj(source, target)
        length = run["to_ns"] - run["from_ns"]
        annotated = run["pins"] - run["unannotated"]
        rows.append(["``%s``" % workload, limit, "%.0f" % run["from_ns"], "%.0f" % run["to_ns"], "%.0f" % length,
                     "%.1f" % (length / period_ns), "%d / %d (%.2f%%)" % (annotated, run["pins"],
                                                                          100.0 * annotated / run["pins"]),
                     "``%s``" % name])

    text = "%s power-virus activity\n%s\n\n" % (level, "=" * (len(level) + 21))
    text += ("Each file holds the switching activity that sign-off's power analysis read, counted over the "
             "window below of the testbench run named in the first column. A value is a pair of toggle "
             "density (per second) and duty. The clock cycles are at %.0f ps.\n\n" % (1000 * period_ns))
    text += rst_table(["Run", "Iteration limit", "From (ns)", "To (ns)", "Length (ns)", "Clock cycles",
                       "Annotated pins", "File"], rows)
    with open(os.path.join(out_dir, "%s_activity.rst" % level), "w") as handle:
        handle.write(text)


def write_power(level, runs, estimates, volts, out_dir):
    def mw(value):
        return "%.2f" % value

    # macro group split into the estimate, Liberty pin power and partitions
    splits = []
    for run in runs:
        srams = [(cell, power) for _, cell, power in run["instances"] if cell in estimates]
        estimate = sum(estimates[cell] for cell, _ in srams)
        liberty = sum(power for _, power in srams)
        partitions = [power for _, cell, power in run["instances"] if cell == "mussel_core"]
        counted = run["figures"]["macro_power_mw"] - estimate - liberty
        splits.append((len(srams), estimate, liberty, len(partitions), counted))

    figures = [run["figures"] for run in runs]
    rows = [["Internal"] + [mw(f["internal_power_mw"]) for f in figures],
            ["Switching"] + [mw(f["switching_power_mw"]) for f in figures],
            ["Leakage"] + [mw(f["leakage_power_mw"]) for f in figures],
            ["SRAM estimate"] + [mw(s[1]) for s in splits]]
    if any(s[3] for s in splits):
        rows.append(["Partitions"] + [mw(s[4]) for s in splits])
    rows.append(["Total"] + [mw(f["power_mw"]) for f in figures])
    groups = [["Clock"] + [mw(f["clock_power_mw"]) for f in figures],
              ["Sequential"] + [mw(f["sequential_power_mw"]) for f in figures],
              ["Combinational"] + [mw(f["combinational_power_mw"]) for f in figures],
              ["Macro"] + [mw(f["macro_power_mw"]) for f in figures],
              ["Total"] + [mw(f["power_mw"]) for f in figures]]
    header = ["Power (mW)"] + ["``%s`` (limit %d)" % (workload, limit) for workload, _, limit in RUNS]

    count, estimate, liberty = splits[0][0], splits[0][1], splits[0][2]
    masters = sorted({cell for _, cell, _ in runs[0]["instances"] if cell in estimates})
    listed = ", ".join("%s at %g mW" % (master, estimates[master]) for master in masters)
    text = "%s power\n%s\n\n" % (level, "=" * (len(level) + 6))
    text += ("Power is the sign-off analysis at the typical corner (%.1f V) with extracted parasitics and "
             "the annotated power-virus activity, averaged over the window given in ``%s_activity.rst``. "
             "Glitch power is not included, because the activity comes from a simulation without cell "
             "delays.\n\n" % (volts, level))
    text += rst_table(header, rows) + "\n" + rst_table(["Group (mW)"] + header[1:], groups) + "\n"
    text += ("The SRAM power is an estimate. The SRAMs are abstracts without characterised power, so each "
             "of the %d instances counts with the specification's figure at full rate (%s), %.2f mW in all, "
             "whatever its access rate in the run. The macro group also holds the Liberty switching power "
             "of the SRAM pins (%.2f mW in the ``workload`` run), which is counted under switching.\n" % (
                 count, listed, estimate, liberty))
    if splits[0][3]:
        text += ("\nAt this level the macro group and the total also hold the %d partition instances, each "
                 "counted at the total of the partition's own sign-off run, so they carry its SRAM estimate "
                 "too.\n" % splits[0][3])
    with open(os.path.join(out_dir, "%s_power.rst" % level), "w") as handle:
        handle.write(text)


def colours(fraction):
    stops = numpy.array([[0, 0, 140], [0, 90, 255], [0, 210, 210], [120, 220, 0], [255, 220, 0], [230, 0, 0]],
                        dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def draw_map(path, title, drops, xs, ys, die, blocks):
    """Worst drop in each 1 um bin, empty bins filled from their neighbours."""
    width, height = int(numpy.ceil(die[0])), int(numpy.ceil(die[1]))
    column = numpy.clip(xs.astype(int), 0, width - 1)
    row = numpy.clip(height - 1 - ys.astype(int), 0, height - 1)
    flat = numpy.full(height * width, -numpy.inf)
    numpy.maximum.at(flat, row * width + column, drops)
    grid = numpy.where(numpy.isinf(flat), numpy.nan, flat).reshape(height, width)
    padded = numpy.pad(grid, 1, constant_values=numpy.nan)
    neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    counts = numpy.sum(~numpy.isnan(neighbours), axis=0)
    filled = numpy.where(counts > 0, numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours),
                                                  axis=0), numpy.nan)
    grid = numpy.where(numpy.isnan(grid), filled, grid)

    top = float(numpy.max(drops))
    image = numpy.full((height, width, 3), 200, dtype=numpy.uint8)
    known = ~numpy.isnan(grid)
    image[known] = colours(grid[known] / max(top, 1e-9))

    # block outlines
    for name, x0, y0, x1, y1 in blocks:
        left, right = int(x0), min(int(x1), width - 1)
        upper, lower = height - 1 - min(int(y1), height - 1), height - 1 - int(y0)
        image[upper:lower + 1, [left, right]] = 0
        image[[upper, lower], left:right + 1] = 0

    scale = max(1, round(600 / max(width, height)))
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    bar = colours(numpy.linspace(1, 0, image.shape[0]))[:, None, :].repeat(24, axis=1)
    gap = numpy.full((image.shape[0], 20, 3), 255, dtype=numpy.uint8)
    label = numpy.full((image.shape[0], 110, 3), 255, dtype=numpy.uint8)
    canvas = numpy.concatenate([image, gap, bar, label], axis=1)
    key = 14 * len(blocks) + 8
    canvas = numpy.concatenate([numpy.full((30, canvas.shape[1], 3), 255, dtype=numpy.uint8), canvas,
                                numpy.full((key, canvas.shape[1], 3), 255, dtype=numpy.uint8)], axis=0)

    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as raw:
        raw.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
        raw.write(canvas.tobytes())
    bar_x = image.shape[1] + 20 + 24 + 6
    command = ["convert", raw.name, "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
               "-annotate", "+6+20", title,
               "-annotate", "+%d+%d" % (bar_x, 30 + 12), "%.2f mV" % (1000 * top),
               "-annotate", "+%d+%d" % (bar_x, 30 + image.shape[0] // 2 + 5), "%.2f mV" % (500 * top),
               "-annotate", "+%d+%d" % (bar_x, 30 + image.shape[0] - 2), "0 mV", "-pointsize", "11"]

    # blocks numbered on the map, named below it
    for number, (name, x0, y0, x1, y1) in enumerate(blocks, 1):
        left, upper = int(x0) * scale, 30 + (height - int(y1)) * scale
        command += ["-annotate", "+%d+%d" % (left + 4, upper + 14), str(number),
                    "-annotate", "+6+%d" % (30 + image.shape[0] + 14 * number), "%d  %s" % (number, name)]
    command += ["-strip", "-define", "png:exclude-chunks=date,time", path]
    try:
        subprocess.run(command, check=True, capture_output=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError("cannot draw %s (%s)" % (path, error))
    finally:
        os.unlink(raw.name)
    return top


def write_ir(level, runs, def_path, sizes, volts, limit_pct, out_dir):
    text = read_text(def_path)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not match or not die_match:
        raise HandoffError("%s has no units or die area" % def_path)
    die = (int(die_match.group(1)) / float(match.group(1)), int(die_match.group(2)) / float(match.group(1)))
    blocks = []
    for name, (master, x, y, orient) in macro_boxes(def_path).items():
        if master not in sizes:
            raise HandoffError("no LEF gives the size of %s (%s)" % (master, name))
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((name.replace("\\", ""), x, y, x + width, y + height))

    def place(x, y):
        for name, x0, y0, x1, y1 in blocks:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return "rows"

    worst, by_layer, maps, lists = [], [], [], []
    for run, (workload, _, _) in zip(runs, RUNS):
        status = run["checks"].get("ir", {}).get("status", "not run")
        for rail in RAILS:
            nodes = run[rail]
            drops = numpy.array([v if rail == "VSS" else volts - v for v, _, _, _, _ in nodes])
            # on equal drops a cell that draws current is named before a filler or tap
            physical = numpy.array([bool(PHYSICAL.match(node[4])) for node in nodes])
            order = numpy.lexsort((physical, -drops))
            first = nodes[order[0]]
            drop = drops[order[0]]
            worst.append(["``%s``" % workload, rail, "%.2f" % (1000 * drop), "%.3f" % (100 * drop / volts),
                          "(%.2f, %.2f)" % (first[2], first[3]), first[1], place(first[2], first[3]),
                          "``%s``" % first[4], status])
            seen = set()
            for index in order:
                layer = nodes[index][1]
                if layer not in seen:
                    seen.add(layer)
                    by_layer.append(["``%s``" % workload, rail, layer, "%.2f" % (1000 * drops[index]),
                                     "(%.2f, %.2f)" % (nodes[index][2], nodes[index][3]),
                                     place(nodes[index][2], nodes[index][3])])
            rows = []
            for rank, index in enumerate(order[:WORST_NODES], 1):
                _, layer, x, y, instance = nodes[index]
                rows.append([rank, "%.2f" % (1000 * drops[index]), "(%.2f, %.2f)" % (x, y), layer, place(x, y),
                             "``%s``" % instance])
            lists.append((workload, rail, rows))

            picture = "%s_ir_%s_%s.png" % (level, workload, rail)
            xs = numpy.array([node[2] for node in nodes])
            ys = numpy.array([node[3] for node in nodes])
            top = draw_map(os.path.join(out_dir, picture), "%s %s drop, %s run" % (level, rail, workload),
                           drops, xs, ys, die, blocks)
            maps.append(["``%s``" % picture, "``%s``" % workload, rail, "0 to %.2f" % (1000 * top)])

    text = "%s IR drop\n%s\n\n" % (level, "=" * (len(level) + 8))
    text += ("The drops are the sign-off static IR analysis at the typical corner (%.1f V), with each run's "
             "own power and ideal supplies at the level's supply pins. Sign-off holds the worse rail of each "
             "run to %.1f%% of the supply, which is the level's share of the 3%% limit at 1.25 times the "
             "power-virus power. A node is an instance supply terminal, and its place is the partition or "
             "SRAM instance that contains it, or else the standard-cell rows. Coordinates are in um from the "
             "level's origin. The SRAM power behind these drops is the specification's estimate (see "
             "``%s_power.rst``).\n\n" % (volts, limit_pct, level))
    text += "Worst drop\n----------\n\n"
    text += rst_table(["Run", "Rail", "Drop (mV)", "Drop (%)", "Place (um)", "Layer", "In", "Instance",
                       "Sign-off IR check"], worst) + "\n"
    text += "Worst drop by layer\n-------------------\n\n"
    text += ("The analysis writes node voltages only at instance terminals, so layers above those do not "
             "appear.\n\n")
    text += rst_table(["Run", "Rail", "Layer", "Drop (mV)", "Place (um)", "In"], by_layer) + "\n"
    text += "Drop maps\n---------\n\n"
    text += ("Each map shows the worst drop in every 1 um square, with block outlines in black and grey "
             "where no terminal lies. The colour scale runs from blue at 0 mV to red at the worst drop of "
             "that map.\n\n")
    text += rst_table(["Picture", "Run", "Rail", "Scale (mV)"], maps) + "\n"
    text += "Worst nodes\n-----------\n"
    for workload, rail, rows in lists:
        title = "%s, %s run" % (rail, workload)
        text += "\n%s\n%s\n\n" % (title, "~" * len(title))
        text += rst_table(["Rank", "Drop (mV)", "Place (um)", "Layer", "In", "Instance"], rows)
    with open(os.path.join(out_dir, "%s_ir.rst" % level), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("out_dir")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", help="the sign-off run of the layout handed off, by default the level's")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--period-ns", type=float, default=0.941)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose MACRO SIZE gives the outline of a block, to name the nodes inside it")
    args = parser.parse_args()

    try:
        try:
            sizes = lef_sizes(args.lef)
        except (OSError, IndexError, ValueError) as error:
            raise HandoffError("cannot read the block sizes (%s)" % error)
        try:
            limits = tomllib.loads(read_text(args.limits))
            estimates = limits["power"]["macro_mw"]
            limit_pct = float(limits["limits"]["ir_drop_pct"])
        except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
            raise HandoffError("%s has no SRAM power estimates or drop limit" % args.limits)
        if not os.path.isfile(args.def_path):
            raise HandoffError("%s is missing" % args.def_path)
        run_name = args.run or args.level
        runs = [load_run(args.level, suffix, os.path.join(args.signoff, run_name + suffix), args.def_path)
                for _, suffix, _ in RUNS]
        os.makedirs(args.out_dir, exist_ok=True)
        write_activity(args.level, runs, args.period_ns, args.out_dir)
        write_power(args.level, runs, estimates, args.volts, args.out_dir)
        write_ir(args.level, runs, args.def_path, sizes, args.volts, limit_pct, args.out_dir)
    except HandoffError as error:
        print("handoff %s: %s" % (args.level, error))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
