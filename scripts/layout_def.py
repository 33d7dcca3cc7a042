"""Outline, rows and placed components of a DEF, with cell sizes from LEF."""

import re


def read(path):
    """Die box, rows and components of a DEF, in microns; NETS and later sections are not read."""
    die = None
    scale = None
    rows = []
    components = {}
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                             "count": int(words[7]), "step": float(words[11])})
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" in line:
                    words = statement.split()
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
                    components[words[1]] = {
                        "master": words[2],
                        "x": float(placed.group(2)) if placed else None,
                        "y": float(placed.group(3)) if placed else None,
                        "orient": placed.group(4) if placed else None,
                    }
                    statement = ""
    if scale is None or die is None or not components:
        raise ValueError("%s has no units, die area or components" % path)
    die = [v / scale for v in die]
    for row in rows:
        for key in ("x", "y", "step"):
            row[key] /= scale
    for component in components.values():
        if component["x"] is not None:
            component["x"] /= scale
            component["y"] /= scale
    return {"die": die, "rows": rows, "components": components}


def read_lef(paths):
    """Width, height and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for site in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.M)
            masters[macro.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": kind.group(1) if kind else "CORE"}
    return masters, sites
