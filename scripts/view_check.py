import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = {
    "mussel_core": [("in_", "in_"), ("cfg_", "cfg_"), ("ret_", "ret_"), ("sts_", "sts_"), ("scan_", "scan_"),
                    ("rst_n", "rst_n")],
    "mussel_top": [("ch_", "ch_"), ("dec_", "dec_"), ("fb_", "fb_"), ("pt_in_", "pt_in_"), ("pt_out_", "pt_out_"),
                   ("ahb_/h*", "ahb_", "hresetn"), ("scan_", "scan_"), ("rst_n", "rst_n")],
}
CLOCK_PORTS = {"clk", "hclk"}
# A port bounded by set_max_delay -ignore_clock_latency can't be timed from a
# model, whose arcs hold the clock latency the exception leaves out.
EXCLUDED = {
    ("mussel_top", "max", "rst_n"): "set_max_delay -ignore_clock_latency, the model's setup arc holds the "
                                    "synchronizer's clock latency",
}
# a supply pin has many shapes and needs its name on the layer only once
SUPPLIES = {"VDD", "VSS"}


def group_of(level, port):
    for label, *prefixes in GROUPS[level]:
        if any(port.startswith(prefix) for prefix in prefixes):
            return label
    return None


def model_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        side, port, slack, _ = line.split("\t")
        if port in CLOCK_PORTS or "/" in port:
            continue
        key = (side, port)
        slacks[key] = min(slacks.get(key, float("inf")), float(slack))
    return slacks


def signoff_slacks(path):
    slacks = {}
    references = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references.append(fields[1:])
        elif fields[0] in ("max", "min") and fields[1] not in CLOCK_PORTS:
            slacks[(fields[0], fields[1])] = float(fields[2])
    return slacks, references


def timing(args, lines):
    failures = []
    lines.append("Timing: hand-off Liberty in a one-instance wrapper against sign-off's port slacks "
                 "(ps, worst per port group)")
    lines.append(f"tolerance {args.tolerance:g} ps")
    excluded = []
    for level in GROUPS:
        for corner, code in CORNERS.items():
            model_file = args.work / f"{level}_{corner}.tsv"
            signoff_file = args.work / f"{level}_{corner}.reference"
            missing = [path for path in (model_file, signoff_file) if not path.is_file()]
            if missing:
                failures += [f"timing: {path} missing" for path in missing]
                continue
            model = model_slacks(model_file)
            signoff, references = signoff_slacks(signoff_file)
            lines.append("")
            lines.append(f"{level} {corner} ({code}), reference late:early " + ", ".join(
                f"{clock} {float(late):.1f}:{float(early):.1f}" for clock, _, late, early in references))
            lines.append(f"{'group':9} {'check':6} {'ports':>5} {'sign-off':>9} {'model':>9} {'diff':>7} "
                         f"{'worst port diff':>16}  port")

            for key in sorted(set(model) ^ set(signoff)):
                if (level, *key) in EXCLUDED:
                    continue
                side, port = key
                failures.append(f"timing {level} {corner} {port} {side}: only "
                                + ("sign-off" if key in signoff else "the model") + " times it")
            for label, *_ in GROUPS[level]:
                for side, check in (("max", "setup"), ("min", "hold")):
                    ports = sorted(port for port_side, port in set(model) & set(signoff)
                                   if port_side == side and group_of(level, port) == label
                                   and (level, side, port) not in EXCLUDED)
                    for port in sorted(port for port_side, port in set(model) | set(signoff)
                                       if port_side == side and group_of(level, port) == label
                                       and (level, side, port) in EXCLUDED):
                        excluded.append((level, corner, check, port, signoff.get((side, port)),
                                         model.get((side, port)), EXCLUDED[(level, side, port)]))
                    if not ports:
                        continue
                    worst_signoff = min(signoff[(side, port)] for port in ports)
                    worst_model = min(model[(side, port)] for port in ports)
                    spread, spread_port = max(((model[(side, port)] - signoff[(side, port)], port) for port in ports),
                                              key=lambda item: abs(item[0]))
                    diff = worst_model - worst_signoff
                    if abs(diff) > args.tolerance:
                        failures.append(f"timing {level} {corner} {label} {check}: model {worst_model:.1f} ps, "
                                        f"sign-off {worst_signoff:.1f} ps")
                    lines.append(f"{label:9} {check:6} {len(ports):>5} {worst_signoff:9.1f} {worst_model:9.1f} "
                                 f"{diff:+7.1f} {spread:+16.1f}  {spread_port}")
    if excluded:
        lines.append("")
        lines.append("Not compared")
        lines.append(f"{'level':12} {'corner':8} {'check':6} {'port':8} {'sign-off':>9} {'model':>9}  reason")
        for level, corner, check, port, theirs, mine, reason in excluded:
            lines.append(f"{level:12} {corner:8} {check:6} {port:8} "
                         f"{theirs if theirs is not None else float('nan'):9.1f} "
                         f"{mine if mine is not None else float('nan'):9.1f}  {reason}")
    return failures


def layer_map(lyt):
    text = Path(lyt).read_text()
    pairs = dict(re.findall(r"'([A-Z0-9.]+) : (\d+/\d+)'", text))
    return {name: tuple(int(value) for value in spec.split("/")) for name, spec in pairs.items()}


def read_lef(path):
    macro = {"pins": [], "obs": [], "size": None}
    pin = None
    layer = None
    in_obs = False
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].append((layer, box))
            elif pin is not None:
                macro["pins"].append((pin, layer, box))
        elif words[0] == "POLYGON":
            raise SystemExit(f"view-check: FAIL, {path} has a POLYGON, which this check does not read")
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def geometry(args, lines):
    import klayout.db as db

    failures = []
    layers = layer_map(args.lyt)
    metals = [f"M{index}" for index in range(1, 10)]
    vias = [f"V{index}" for index in range(1, 10)]
    lines.append("")
    lines.append("Geometry: LEF abstract against the routed GDS")
    lines.append(f"{'level':12} {'pins':>6} {'placed':>7} {'labelled':>9} {'extra GDS pins':>15} {'outline':>9} "
                 f"{'uncovered shapes by layer'}")
    for level in GROUPS:
        lef_path = args.handoff / level / f"{level}.lef"
        gds_path = args.handoff / level / f"{level}.gds"
        if not lef_path.is_file() or not gds_path.is_file():
            failures.append(f"geometry {level}: {lef_path if not lef_path.is_file() else gds_path} missing")
            continue
        lef = read_lef(lef_path)
        layout = db.Layout()
        layout.read(str(gds_path))
        cell = layout.cell(level)
        if cell is None:
            failures.append(f"geometry {level}: no cell {level} in the GDS")
            continue
        scale = 1.0 / layout.dbu

        def box_of(box):
            return db.Box(*(round(value * scale) for value in box))

        def region(name, datatype, nested=True):
            index = layout.find_layer(layers[name][0], datatype)
            if index is None:
                return db.Region()
            return db.Region(cell.begin_shapes_rec(index)) if nested else db.Region(cell.shapes(index))

        # outline
        width, height = lef["size"]
        die_index = layout.find_layer(*layers["DIEAREA"])
        die = db.Region(cell.begin_shapes_rec(die_index)).bbox() if die_index is not None else db.Box()
        outline_ok = die == box_of((0, 0, width, height)) and cell.bbox().inside(die)
        if not outline_ok:
            failures.append(f"geometry {level}: LEF size {width} x {height}, GDS die {die.to_dtype(layout.dbu)}, "
                            f"cell extent {cell.dbbox()}")

        # pins: shape on the pin purpose and a label of the pin's name
        pin_regions = {}
        labels = {}
        for name in metals:
            pin_regions[name] = region(name, layers[f"{name}.PIN"][1], nested=False)
            label_index = layout.find_layer(*layers[f"{name}.LABEL"])
            if label_index is None:
                continue
            texts = db.Texts(cell.shapes(label_index))
            labels[name] = [(text.string, text.position()) for text in texts.each()]
        placed = 0
        labelled = 0
        lef_pin_regions = {name: db.Region() for name in metals}
        for pin, layer, box in lef["pins"]:
            shape = box_of(box)
            lef_pin_regions.setdefault(layer, db.Region()).insert(shape)
            if (db.Region(shape) - pin_regions.get(layer, db.Region())).is_empty():
                placed += 1
            else:
                failures.append(f"geometry {level}: pin {pin} {layer} {box} not on the GDS pin layer")
            names = [text for text, position in labels.get(layer, []) if text == pin
                     and (pin in SUPPLIES or shape.contains(position))]
            if names:
                labelled += 1
            else:
                failures.append(f"geometry {level}: pin {pin} {layer} {box} has no label of its name")
        extra = 0
        for name in metals:
            stray = pin_regions[name] - lef_pin_regions[name]
            if not stray.is_empty():
                extra += stray.count()
                failures.append(f"geometry {level}: {stray.count()} GDS pin shapes on {name} outside the LEF pins, "
                                f"first at {stray.bbox().to_dtype(layout.dbu)}")

        # obstructions: every shape outside the pins lies under an obstruction;
        # a via is covered by an obstruction on its own layer or on either metal it joins
        obstructions = {}
        for layer, box in lef["obs"]:
            obstructions.setdefault(layer, db.Region()).insert(box_of(box))
        uncovered = []
        for name in metals + vias:
            shapes = region(name, layers[name][1])
            if name in metals:
                shapes += region(name, layers[f"{name}.PIN"][1])
            if shapes.is_empty():
                continue
            cover = obstructions.get(name, db.Region()) + lef_pin_regions.get(name, db.Region())
            if name in vias:
                index = int(name[1:])
                cover += obstructions.get(f"M{index}", db.Region()) + obstructions.get(f"M{index + 1}", db.Region())
            left = shapes - cover
            if not left.is_empty():
                uncovered.append(f"{name} {left.count()}")
                failures.append(f"geometry {level}: {left.count()} {name} shapes outside the obstructions and pins, "
                                f"first at {left.bbox().to_dtype(layout.dbu)}")
        lines.append(f"{level:12} {len(lef['pins']):>6} {placed:>7} {labelled:>9} {extra:>15} "
                     f"{'equal' if outline_ok else 'differs':>9} {', '.join(uncovered) or 'none'}")
    return failures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def identity(args, lines):
    failures = []
    config = tomllib.loads((args.root / "signoff" / "mussel_top_design.toml").read_text())
    macro = next(item for item in config["macro"] if item["name"] == "mussel_core")
    pairs = [("mussel_core.lef", macro["lef"])]
    pairs += [(f"mussel_core_{corner}.lib", macro["lib"][corner]) for corner in CORNERS]
    lines.append("")
    lines.append("Identity: hand-off partition views against the files the top's sign-off reads")
    lines.append(f"{'hand-off file':24} {'read by the top':44} {'SHA-256':16} result")
    for name, used in pairs:
        mine = args.handoff / "mussel_core" / name
        theirs = args.root / used
        missing = [str(path) for path in (mine, theirs) if not path.is_file()]
        if missing:
            failures.append(f"identity: {', '.join(missing)} missing")
            lines.append(f"{name:24} {used:44} {'-':16} missing")
            continue
        mine_sum, theirs_sum = sha256(mine), sha256(theirs)
        same = mine_sum == theirs_sum
        if not same:
            failures.append(f"identity: {mine} differs from {used}")
        lines.append(f"{name:24} {used:44} {mine_sum[:16]:16} {'equal' if same else 'differs ' + theirs_sum[:16]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--parts", default="timing,geometry,identity")
    args = parser.parse_args()

    lines = []
    failures = []
    parts = args.parts.split(",")
    if "timing" in parts:
        failures += timing(args, lines)
    if "geometry" in parts:
        failures += geometry(args, lines)
    if "identity" in parts:
        failures += identity(args, lines)
    lines.append("")
    lines.append("view-check: " + ("PASS" if not failures else f"FAIL, {len(failures)} disagreements"))
    lines += [f"  {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    if failures:
        print(f"view-check: FAIL, {failures[0]}")
        sys.exit(1)


main()
