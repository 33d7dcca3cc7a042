#!/usr/bin/env python3
# usage: scripts/eco_design.py DESIGN SOURCES OUTPUT
import json
import os
import sys


def moved(value, sources, paths):
    if isinstance(value, str) and value.startswith(("rtl/", "tb/")):
        paths.append(f"{sources}/{value}")
        return paths[-1]
    if isinstance(value, list):
        return [moved(item, sources, paths) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, sources, paths) for key, item in value.items()}
    return value


design_path, sources, output = sys.argv[1:]
with open(design_path) as stream:
    paths = []
    design = moved(json.load(stream), sources.rstrip("/"), paths)

# every moved path must exist in the patched copy
missing = [path for path in paths if not os.path.exists(path)]
if not paths or missing:
    sys.exit(f"eco_design: {len(paths)} paths moved, missing: {' '.join(missing) or 'none'}")

with open(output, "w") as stream:
    json.dump(design, stream, indent=2, ensure_ascii=False)
    stream.write("\n")
