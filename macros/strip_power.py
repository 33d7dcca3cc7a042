#!/usr/bin/env python3
"""Copy a Liberty file without its power groups, timing unchanged.

The platform's fakerams state about 3 mW of clock-pin power of their own. The
IR analysis counts each SRAM with the specification's figure, so it reads the
macros through these copies.
"""

import argparse
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
GROUP_START = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
LEAKAGE = re.compile(r"^[ \t]*(cell_leakage_power|default_cell_leakage_power|default_leakage_power_density)\s*:.*\n", re.M)


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                line_end = text.find("\n", position)
                return len(text) if line_end < 0 else line_end + 1
    sys.exit("unbalanced braces after offset %d" % start)


def strip(text):
    kept = []
    position = 0
    for match in GROUP_START.finditer(text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        position = group_end(text, match.start())
    kept.append(text[position:])
    return LEAKAGE.sub("", "".join(kept))


def timing_groups(text):
    groups = [text[match.start():group_end(text, match.start())]
              for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text)]
    return groups + re.findall(r"\b(?:capacitance|max_capacitance|min_period|area)\s*:.*", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    stripped = strip(text)

    # the copy must keep every timing arc and value of the original
    if not timing_groups(text) or timing_groups(stripped) != timing_groups(text):
        sys.exit("%s: timing changed while stripping power" % arguments.source)
    if re.search(r"\b(rise_power|fall_power|internal_power|leakage_power)\s*\(", stripped):
        sys.exit("%s: power groups remain" % arguments.source)
    if stripped.count("{") != stripped.count("}"):
        sys.exit("%s: unbalanced braces" % arguments.source)

    open(arguments.target, "w").write(stripped)


if __name__ == "__main__":
    main()
