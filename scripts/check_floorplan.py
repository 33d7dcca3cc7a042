#!/usr/bin/env python3
"""Hold a placed layout and its flow settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL DEF CONFIG LEF... [--partition-def DEF]

LEVEL is mussel_core or mussel_top. The LEF files give the cells and macros
(the top's include the partition's abstract). Every failed target is printed,
and the exit status is 1 when any failed.
"""

import argparse
import collections
import re
import sys

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 2.0
PARTITION_ASPECT = 1.4
TOP_ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
MAX_CHANNEL = 12.0
KEEP_OUT = 3.0
SCAN_ENABLE_FANOUT = 100
CORE_SIGNAL_LAYERS = {"M5"}
TOP_EDGES = [
    ("ch_", "west"), ("dec_", "east"), ("fb_", "east"), ("pt_in_", "north"),
    ("pt_out_", "south"), ("ahb_", "north"), ("scan_", "south"), ("clk", "north"),
    ("rst_n", "north"), ("hclk", "north"), ("hresetn", "north"),
]
TOP_ORIENTATIONS = {"u_core0": "N", "u_core1": "FN", "u_core2": "FS", "u_core3": "S"}
CORE_PIN_ORDER = [("in_",), ("cfg_",), ("rst_n", "scan_"), ("ret_", "sts_"), ("clk",)]
MESH_MAX_WIDTH = 2.0
MESH_MIN_SPACING = 1.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SPARE_NAME = re.compile(r"^spare_(\d{2,})_([A-Za-z0-9]+)_(\d+)$")
SPARE_LIBRARY = "_ASAP7_75t_L"
SPARE_STATUS = ("FIRM", "FIXED")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# LEF

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for site in re.finditer(r"^SITE (\S+)\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[site.group(1)] = (float(site.group(2)), float(site.group(3)))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                shapes = []
                layer = None
                for token in re.finditer(r"LAYER (\S+)|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        shapes.append((layer, tuple(float(v) for v in token.groups()[1:])))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": shapes,
                }
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros, sites


# DEF

def statements(text, section):
    found = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    layout = {"die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {},
              "special": {}, "via_layers": {}, "rows": []}

    for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        x, y = float(x) / scale, float(y) / scale
        layout["rows"].append((site, (x, y, x + int(count) * float(step) / scale)))

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        if placed:
            layout["components"][words[1]] = {
                "master": words[2], "x": float(placed.group(2)) / scale, "y": float(placed.group(3)) / scale,
                "orient": placed.group(4), "status": placed.group(1)}
        else:
            layout["components"][words[1]] = {"master": words[2], "x": None, "y": None, "orient": None,
                                               "status": None}

    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        special = "+ SPECIAL" in statement
        ports = []
        for port in re.split(r"\+ PORT", statement):
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if not layer or not placed:
                continue
            for box in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                x1, y1, x2, y2 = (float(v) for v in box.groups()[1:])
                px, py = float(placed.group(1)), float(placed.group(2))
                rect = transform_rect((x1, y1, x2, y2), placed.group(3), 0, 0)
                ports.append((box.group(1), tuple(v / scale for v in (px + rect[0], py + rect[1], px + rect[2], py + rect[3]))))
        layout["pins"][name] = {"net": net, "special": special, "ports": ports}

    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layout["nets"][name] = members

    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            for rect in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                layout["blockages"].append(tuple(float(v) / scale for v in rect.groups()))

    for statement in statements(text, "REGIONS"):
        name = statement.split()[1]
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        layout["regions"][name] = [tuple(float(v) / scale for v in box) for box in boxes]

    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            layout["via_layers"][name] = layers.group(1)
        else:
            metals = [m for m in re.findall(r"\+ RECT (M\d)", statement)]
            layout["via_layers"][name] = min(metals, key=LAYER_ORDER.index) if metals else None

    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        wires = []
        vias = []
        for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            words = segment.split()
            layer, width = words[0], float(words[1]) / scale
            points = [(a, b) for a, b in re.findall(r"\( (\S+) (\S+) (?:\S+ )?\)", segment)]
            via = re.search(r"\)\s+(\S+)\s*$", segment.strip())
            if len(points) == 1 and via:
                x, y = (float(v) / scale for v in points[0])
                vias.append((layout["via_layers"].get(via.group(1)), x, y))
            elif len(points) == 2:
                (x1, y1), (x2, y2) = points
                x1, y1 = float(x1) / scale, float(y1) / scale
                x2 = x1 if x2 == "*" else float(x2) / scale
                y2 = y1 if y2 == "*" else float(y2) / scale
                half = width / 2
                wires.append((layer, (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                      max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))))
        layout["special"][name] = {"wires": wires, "vias": vias}
    return layout


def transform_rect(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient in ("N", "R0"):
        box = (x1, y1, x2, y2)
    elif orient in ("S", "R180"):
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient in ("FN", "MY"):
        box = (width - x2, y1, width - x1, y2)
    elif orient in ("FS", "MX"):
        box = (x1, height - y2, x2, height - y1)
    else:
        raise ValueError("orientation %s is not used here" % orient)
    return box


def footprint(component, macros):
    master = macros[component["master"]]
    return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def read_config(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = re.sub(r"\s+", " ", found.group(2))
    return settings


# checks shared by both levels

def check_outline(layout, settings, aspect):
    x1, y1, x2, y2 = layout["die"]
    ratio = (y2 - y1) / (x2 - x1)
    check(abs(ratio / aspect - 1) <= ASPECT_TOLERANCE,
          "outline %.2f x %.2f um is %.3f:1 tall, not %.1f:1" % (x2 - x1, y2 - y1, ratio, aspect))
    core = [float(v) for v in settings["CORE_AREA"].split()]
    return core


def check_layers(layout, settings, top_layer):
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          "MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), top_layer))
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        for layer, _ in pin["ports"]:
            check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer),
                  "pin %s is on %s, above %s" % (name, layer, top_layer))


def check_macro_halos(layout, macros, settings, sites):
    """No row, and so no cell, comes within the halo of a macro."""
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    blocks = [(name, footprint(c, macros)) for name, c in layout["components"].items()
              if macros[c["master"]]["class"].startswith("BLOCK")]
    for name, block in blocks:
        grown = (block[0] - halo_x + 0.01, block[1] - halo_y + 0.01, block[2] + halo_x - 0.01, block[3] + halo_y - 0.01)
        rows = [row for site, row in layout["rows"]
                if overlap((row[0], row[1], row[2], row[1] + sites[site][1]), grown)]
        check(not rows, "%d rows reach into the halo of %s" % (len(rows), name))


def pin_side(component, macros):
    """The side of a placed macro on which its signal pins lie."""
    master = macros[component["master"]]
    xs = []
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for _, rect in pin["shapes"]:
            box = transform_rect(rect, component["orient"], master["width"], master["height"])
            xs.append((box[0] + box[2]) / 2)
    middle = sum(xs) / len(xs)
    return "west" if middle < master["width"] / 2 else "east"


# cells that timing repair puts into a chain or the scan_en tree: buffers,
# hold buffers, and inverters in pairs, clock inverters (CKINVDC) among them
REPAIR_BUFFERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")


def trace_chains(layout, macros, settings):
    """Follow every chain from its scan_in bit to its scan_out bit."""
    drivers = {}
    loads = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            component = layout["components"].get(inst)
            if component is None:
                continue
            direction = macros[component["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}
    port_nets = {}
    for name, pin in layout["pins"].items():
        port_nets.setdefault(pin["net"], []).append(name)

    def clock_source(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in port_nets:
                return port_nets[net][0]
            driver = drivers.get(net)
            if driver is None:
                return None
            upstream = driver[0]
            net = net_of.get((upstream, "CLK"), net_of.get((upstream, "A")))
        return None

    scan_flops = {name for name, c in layout["components"].items()
                  if c["master"].startswith("SDFH") and not SPARE_NAME.match(name)}

    def reaches_port(net, port, depth=0):
        if port in port_nets.get(net, []):
            return True
        return any(reaches_port(net_of.get((inst, "Y")), port, depth + 1) for inst, pin in loads.get(net, [])
                   if pin == "A" and depth < 16 and layout["components"][inst]["master"].startswith(REPAIR_BUFFERS))

    def next_scan_flops(net, depth=0):
        """Scan flops whose SI the net reaches, through repair buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in scan_flops:
                found.append(inst)
            elif pin == "A" and depth < 16 and layout["components"][inst]["master"].startswith(REPAIR_BUFFERS):
                found.extend(next_scan_flops(net_of.get((inst, "Y")), depth + 1))
        return found
    chains = {}
    seen = set()
    domains = re.findall(r"(\w+)\s*\{([^}]*)\}", settings["SCAN_CHAINS"])
    for domain, bits in domains:
        for bit in bits.split():
            net = port_net.get("scan_in[%s]" % bit)
            if not check(net is not None, "no port scan_in[%s]" % bit):
                continue
            flops = []
            ended = False
            for _ in range(len(scan_flops) + 1):
                if reaches_port(net, "scan_out[%s]" % bit):
                    ended = True
                    break
                following = next_scan_flops(net)
                if len(following) != 1:
                    break
                flops.append(following[0])
                net = net_of.get((following[0], "QN"))
            check(ended, "chain %s does not reach scan_out[%s] (%d flops traced)" % (bit, bit, len(flops)))
            clocks = {clock_source(flop) for flop in flops}
            check(clocks <= {domain}, "chain %s on %s holds flops clocked by %s" % (bit, domain, sorted(map(str, clocks - {domain}))))
            check(not seen.intersection(flops), "chain %s shares flops with another chain" % bit)
            seen.update(flops)
            chains[bit] = len(flops)
    missing = scan_flops - seen
    check(not missing, "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    if chains:
        check(max(chains.values()) <= 1.1 * min(chains.values()) + 1, "chains are unbalanced: %s" % chains)
    return chains, net_of, loads, port_net


def check_scan_enable(layout, macros, net_of, loads, port_net):
    """scan_en reaches the scan flops through a buffer tree of bounded fanout."""
    net = port_net.get("scan_en")
    frontier = [(net, False)]
    reached = 0
    inverted = 0
    widest = 0
    while frontier:
        current, odd = frontier.pop()
        members = loads.get(current, [])
        widest = max(widest, len(members))
        for inst, pin in members:
            master = layout["components"][inst]["master"]
            if master.startswith(REPAIR_BUFFERS) and pin == "A":
                frontier.append((net_of.get((inst, "Y")), odd != master.startswith(INVERTERS)))
            elif pin == "SE":
                reached += 1
                inverted += odd
    scan_flops = sum(1 for name, c in layout["components"].items()
                     if c["master"].startswith("SDFH") and not SPARE_NAME.match(name))
    check(reached >= scan_flops, "scan_en reaches %d SE pins of %d scan flops" % (reached, scan_flops))
    check(inverted == 0, "scan_en reaches %d SE pins inverted" % inverted)
    check(widest <= SCAN_ENABLE_FANOUT, "a scan_en net drives %d loads, more than %d" % (widest, SCAN_ENABLE_FANOUT))
    return widest


# spare groups: the mix, one row, inputs tied low, outputs open, and every
# row point near a group

def farthest_row_point(rows, sites, centres):
    """The row point, every 1 um along every row, farthest from its nearest centre."""
    farthest = (-1.0, None)
    for site, (x1, y, x2) in rows:
        middle = y + sites[site][1] / 2
        ordered = sorted((x, abs(cy - middle)) for x, cy in centres)

        # nearest centre as min(x + best west of x, best east of x - x)
        east = [float("inf")] * (len(ordered) + 1)
        for index in range(len(ordered) - 1, -1, -1):
            east[index] = min(east[index + 1], ordered[index][1] + ordered[index][0])
        west = float("inf")
        index = 0
        steps = int((x2 - x1) // 1)
        points = [x1 + step for step in range(steps + 1)] + ([x2] if x2 - x1 - steps > 1e-6 else [])
        for x in points:
            while index < len(ordered) and ordered[index][0] <= x:
                west = min(west, ordered[index][1] - ordered[index][0])
                index += 1
            gap = min(x + west, east[index] - x)
            if gap > farthest[0]:
                farthest = (gap, (x, middle))
    return farthest


def check_spares(layout, macros, sites, settings):
    groups = {}
    for name, component in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not check(found, "%s is not named spare_NN_TYPE_K" % name):
            continue
        check(component["master"] == found.group(2) + SPARE_LIBRARY, "spare %s is a %s" % (name, component["master"]))
        groups.setdefault(found.group(1), []).append(name)
    check(groups, "no spare groups")
    planned = settings.get("SPARE_GROUPS")
    if check(planned is not None, "the configuration sets no SPARE_GROUPS"):
        check(len(groups) == int(planned), "%d spare groups, the plan gives %s" % (len(groups), planned))

    net_of = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    words = settings.get("SPARE_CELLS", "").split()
    if not check(words and len(words) % 2 == 0, "the configuration gives no SPARE_CELLS mix"):
        return {}
    mix = collections.Counter({kind: int(count) for kind, count in zip(words[::2], words[1::2])})
    kinds = collections.Counter()
    centres = []
    for number, names in sorted(groups.items()):
        cells = {name: layout["components"][name] for name in names}
        held = collections.Counter(cell["master"].replace(SPARE_LIBRARY, "") for cell in cells.values())
        kinds.update(held)
        check(held == mix, "spare group %s is off the mix, missing %s and extra %s" % (
            number, sorted((mix - held).elements()), sorted((held - mix).elements())))

        # one row, FIRM or FIXED
        loose = sorted(name for name, cell in cells.items() if cell["status"] not in SPARE_STATUS)
        if not check(not loose, "spare group %s has %d cells neither FIRM nor FIXED, such as %s" % (
                number, len(loose), loose[:2])):
            continue
        first = min(cells.values(), key=lambda cell: cell["x"])
        left = first["x"]
        right = max(cell["x"] + macros[cell["master"]]["width"] for cell in cells.values())
        on_row = [row for _, row in layout["rows"] if abs(row[1] - first["y"]) < 1e-3
                  and row[0] - 1e-3 <= left and right <= row[2] + 1e-3]
        check(on_row and all(abs(cell["y"] - first["y"]) < 1e-3 for cell in cells.values()),
              "spare group %s does not lie on one row" % number)
        centres.append(((left + right) / 2, first["y"] + macros[first["master"]]["height"] / 2))

        # inputs on the group's tie net, outputs open
        tie = "spare_%s_TIELOx1_1" % number
        tie_net = tie + "_net"
        untied = []
        driving = []
        for name, cell in sorted(cells.items()):
            for pin, shape in macros[cell["master"]]["pins"].items():
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if shape["direction"] == "INPUT" and net != tie_net:
                    untied.append("%s/%s" % (name, pin))
                elif shape["direction"] != "INPUT" and (name, pin) != (tie, "L") and net is not None:
                    driving.append("%s/%s on %s" % (name, pin, net))
        check(not untied, "spare group %s has %d inputs off %s, such as %s" % (number, len(untied), tie_net, untied[:2]))
        check(not driving, "spare group %s has %d outputs on nets, such as %s" % (number, len(driving), driving[:2]))
        drivers = []
        for inst, pin in layout["nets"].get(tie_net, []):
            master = layout["components"].get(inst, {}).get("master")
            if inst == "PIN" or macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction") != "INPUT":
                drivers.append((inst, pin))
        check(drivers == [(tie, "L")], "%s is driven by %s, not %s/L alone" % (tie_net, drivers[:3], tie))

    # largest distance from a row point to the nearest group centre
    limit = settings.get("SPARE_DISTANCE")
    farthest, place = farthest_row_point(layout["rows"], sites, centres)
    if check(limit is not None, "the configuration sets no SPARE_DISTANCE") and check(place, "the DEF has no rows"):
        check(farthest <= float(limit) + 1e-6,
              "row point (%.2f, %.2f) is %.2f um from the nearest spare group, above %s um" % (place + (farthest, limit)))
    return {"spare_cells": {kind: kinds[kind] for kind in mix}, "spare_groups": len(groups),
            "spare_farthest_um": "%.2f at %s" % (farthest, place and "(%.2f, %.2f)" % place)}


# the partition

def check_partition(layout, macros, sites, settings):
    core = check_outline(layout, settings, PARTITION_ASPECT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"].values():
        master = macros[component["master"]]
        if master["class"] in ("CORE SPACER",) or component["master"].startswith("FILLER"):
            continue
        used += master["width"] * master["height"]
    utilization = 100 * used / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization %.1f%% is not %.0f%% within %.0f points" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))

    # macros against the west and east edges, pins inward, decision memories above
    columns = {"west": [], "east": []}
    for name, component in layout["components"].items():
        if component["master"] not in ("fakeram_256x128", "ram_1r1w_128x64"):
            continue
        box = footprint(component, macros)
        side = "west" if abs(box[0] - core[0]) < 0.2 else "east" if abs(box[2] - core[2]) < 0.2 else None
        if not check(side is not None, "macro %s stands against neither the west nor the east edge" % name):
            continue
        check(pin_side(component, macros) != side, "macro %s (%s) faces its pins outward" % (name, component["orient"]))
        check(component["orient"] == ("FN" if side == "west" else "N"),
              "macro %s on the %s edge is %s" % (name, side, component["orient"]))
        columns[side].append((component["master"], box))
    for side, members in columns.items():
        masters = sorted(members, key=lambda member: member[1][1])
        check([m for m, _ in masters] == ["fakeram_256x128", "ram_1r1w_128x64"],
              "the %s column is %s from south to north" % (side, [m for m, _ in masters]))
        if len(masters) == 2:
            check(core[3] - masters[1][1][3] < 0.3, "the %s column does not reach the north edge" % side)
            inner = masters[0][1][2] if side == "west" else masters[0][1][0]
            bottom, top = masters[0][1][1], masters[1][1][3]
            keep = [b for b in layout["blockages"]
                    if b[1] <= bottom + 0.01 and b[3] >= top - 0.01
                    and (abs(b[0] - inner) < 0.01 if side == "west" else abs(b[2] - inner) < 0.01)]
            check(keep and abs(keep[0][2] - keep[0][0]) >= KEEP_OUT - 0.01,
                  "no %.0f um keep-out on the pin side of the %s column" % (KEEP_OUT, side))
    check_macro_halos(layout, macros, settings, sites)

    # pins: signals on the south edge in data-flow order, clock at the east end
    x_of = {}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            for layer, box in pin["ports"]:
                check(layer == "M5", "supply pin %s has a shape on %s" % (name, layer))
            continue
        for layer, box in pin["ports"]:
            check(box[1] < 0.01 and layer in CORE_SIGNAL_LAYERS, "pin %s is not on the south edge on M5" % name)
            x_of[name] = (box[0] + box[2]) / 2
    groups = []
    for prefixes in CORE_PIN_ORDER:
        xs = [x for name, x in x_of.items() if name.startswith(prefixes)]
        check(xs, "no pins %s" % (prefixes,))
        groups.append((prefixes, min(xs, default=0), max(xs, default=0)))
    for (first, _, first_east), (second, second_west, _) in zip(groups, groups[1:]):
        check(first_east < second_west, "pins %s are not all west of %s" % (first, second))
    check(x_of and max(x_of, key=x_of.get) == "clk", "clk is not the east end of the pin edge")

    # supply pads on the landing lines of the top's M8 straps
    pitch = float(settings["LANDING_PITCH"])
    centre_y = (layout["die"][1] + layout["die"][3]) / 2
    for net_name, phase in (("VDD", 0.0), ("VSS", 0.5)):
        pin = layout["pins"].get(net_name)
        if not check(pin and pin["ports"], "no %s pads" % net_name):
            continue
        for _, box in pin["ports"]:
            offset = ((box[1] + box[3]) / 2 - centre_y) / pitch - phase
            check(abs(offset - round(offset)) < 1e-3, "%s pad at y %.3f is off the landing lines" % (net_name, box[1]))

    check_layers(layout, settings, "M5")
    chains, net_of, loads, port_net = trace_chains(layout, macros, settings)
    widest = check_scan_enable(layout, macros, net_of, loads, port_net)
    figures = {"utilization_pct": round(utilization, 1), "chains": chains, "scan_en_widest_net": widest}
    figures.update(check_spares(layout, macros, sites, settings))
    return figures


# the top's mesh: straps no wider than the kit allows, and neighbours of
# either net at least the spacing that wide straps need

def check_mesh(layout):
    for layer, across in (("M8", 1), ("M9", 0)):
        straps = []
        for net_name in ("VDD", "VSS"):
            for wire_layer, box in layout["special"].get(net_name, {}).get("wires", []):
                if wire_layer == layer:
                    width = box[2 + across] - box[across]
                    length = box[3 - across] - box[1 - across]
                    if length > 10 * width:
                        straps.append((box[across], box[2 + across], net_name))
        if not check(straps, "no %s straps" % layer):
            continue
        widest = max(high - low for low, high, _ in straps)
        check(widest <= MESH_MAX_WIDTH + 1e-3, "%s straps up to %.3f um wide, above %.1f um" % (layer, widest, MESH_MAX_WIDTH))
        lines = sorted(set(straps))
        gaps = [b[0] - a[1] for a, b in zip(lines, lines[1:]) if b[0] > a[1] - 1e-6]
        overlaps = [(a, b) for a, b in zip(lines, lines[1:]) if b[0] < a[1] - 1e-6 and a[2] != b[2]]
        check(not overlaps, "%s straps of VDD and VSS overlap at %s" % (layer, overlaps[:2]))
        if gaps:
            check(min(gaps) >= MESH_MIN_SPACING - 1e-3, "%s straps %.3f um apart, below %.1f um" % (layer, min(gaps), MESH_MIN_SPACING))


# the top

def check_top(layout, macros, sites, settings):
    core = check_outline(layout, settings, TOP_ASPECT)
    die = layout["die"]
    partitions = {name: c for name, c in layout["components"].items() if c["master"] == "mussel_core"}
    check(set(partitions) == set(TOP_ORIENTATIONS), "partitions are %s" % sorted(partitions))
    for name, orient in TOP_ORIENTATIONS.items():
        if name in partitions:
            check(partitions[name]["orient"] == orient,
                  "%s is %s, not %s" % (name, partitions[name]["orient"], orient))
    boxes = {name: footprint(c, macros) for name, c in partitions.items()}
    channels = {}
    if len(boxes) == 4:
        channels["vertical"] = max(boxes["u_core1"][0] - boxes["u_core0"][2], boxes["u_core3"][0] - boxes["u_core2"][2])
        channels["horizontal"] = max(boxes["u_core0"][1] - boxes["u_core2"][3], boxes["u_core1"][1] - boxes["u_core3"][3])
        for name, width in channels.items():
            check(0 < width <= MAX_CHANNEL + 1e-3, "the %s channel is %.3f um wide" % (name, width))

        # every pin edge faces the horizontal channel
        for name, component in partitions.items():
            master = macros["mussel_core"]
            ys = []
            for pin in master["pins"].values():
                if pin["use"] == "SIGNAL":
                    for _, rect in pin["shapes"]:
                        box = transform_rect(rect, component["orient"], master["width"], master["height"])
                        ys.append(component["y"] + (box[1] + box[3]) / 2)
            channel_y = (boxes["u_core0"][1] + boxes["u_core2"][3]) / 2
            edge = boxes[name][1] if boxes[name][1] > channel_y else boxes[name][3]
            check(all(abs(y - edge) < 0.5 for y in ys), "%s does not face its pins to the horizontal channel" % name)

        # the M8 straps and stacked vias land on every pad of every copy
        master = macros["mussel_core"]
        for name, component in partitions.items():
            for net_name in ("VDD", "VSS"):
                straps = [box for layer, box in layout["special"].get(net_name, {}).get("wires", []) if layer == "M8"]
                vias = [(x, y) for layer, x, y in layout["special"].get(net_name, {}).get("vias", []) if layer == "M5"]
                pads = [rect for layer, rect in master["pins"].get(net_name, {}).get("shapes", []) if layer == "M5"]
                check(pads, "the partition's LEF has no %s pads" % net_name)
                missed = 0
                for rect in pads:
                    box = transform_rect(rect, component["orient"], master["width"], master["height"])
                    box = (component["x"] + box[0], component["y"] + box[1], component["x"] + box[2], component["y"] + box[3])
                    covered = any(inside(box, strap, 0.01) for strap in straps)
                    landed = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in vias)
                    missed += not (covered and landed)
                check(missed == 0, "%d of %d %s pads of %s have no M8 strap and stacked via" % (missed, len(pads), net_name, name))

    check_mesh(layout)

    # SRAMs against the east edge, pins facing west
    for name, component in layout["components"].items():
        if component["master"].startswith("fakeram"):
            box = footprint(component, macros)
            check(abs(box[2] - core[2]) < 0.2, "SRAM %s does not stand against the east edge" % name)
            check(pin_side(component, macros) == "west", "SRAM %s does not face its pins west" % name)

    # ports on the edges of their interfaces
    for name, pin in layout["pins"].items():
        if pin["special"]:
            for layer, _ in pin["ports"]:
                check(layer == "M9", "supply pin %s has a shape on %s" % (name, layer))
            continue
        edge = next((side for prefix, side in TOP_EDGES if name == prefix or name.startswith(prefix)
                     and prefix.endswith("_")), None)
        if not check(edge is not None, "port %s belongs to no interface" % name):
            continue
        for _, box in pin["ports"]:
            at = {"west": box[0] <= die[0] + 0.01, "east": box[2] >= die[2] - 0.01,
                  "south": box[1] <= die[1] + 0.01, "north": box[3] >= die[3] - 0.01}
            check(at[edge], "port %s is not on the %s edge" % (name, edge))

    check_layers(layout, settings, "M7")
    check_macro_halos(layout, macros, settings, sites)
    chains, net_of, loads, port_net = trace_chains(layout, macros, settings)
    widest = check_scan_enable(layout, macros, net_of, loads, port_net)
    figures = {"channels_um": {k: round(v, 3) for k, v in channels.items()}, "chains": chains,
               "scan_en_widest_net": widest}
    figures.update(check_spares(layout, macros, sites, settings))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["mussel_core", "mussel_top"])
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    macros, sites = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    unknown = sorted({c["master"] for c in layout["components"].values()} - set(macros))
    if unknown:
        sys.exit("no LEF for %s" % unknown[:5])
    if arguments.level == "mussel_core":
        figures = check_partition(layout, macros, sites, settings)
    else:
        figures = check_top(layout, macros, sites, settings)

    for key, value in figures.items():
        print("%s: %s" % (key, value))
    for failure in failures:
        print("FAIL %s" % failure)
    print("%s %s: %d failed" % (arguments.level, "PASS" if not failures else "FAIL", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
