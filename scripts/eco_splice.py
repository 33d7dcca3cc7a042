#!/usr/bin/env python3
"""Put the ECO's routed nets into the patched DEF.

usage: eco_splice.py PATCHED_DEF ROUTED_DEF NETS OUT_DEF

PATCHED_DEF holds the whole design with the ECO's nets unrouted, ROUTED_DEF
the router's scratch result, in which only those nets carry regular wires and
every other net is held as special wiring. NETS lists the ECO's nets, one name
a line. Every other line of PATCHED_DEF is kept as it is.
"""

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


class SpliceError(Exception):
    pass


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by name."""
    try:
        first = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise SpliceError("no NETS section")
    entries = {}
    index = first + 1
    while index < last:
        match = ENTRY.match(lines[index])
        if not match:
            raise SpliceError("line %d: expected a net, read %r" % (index + 1, lines[index][:60]))
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise SpliceError("net %s has no end" % match.group(1))
        name = match.group(1).replace("\\", "")
        if name in entries:
            raise SpliceError("net %s twice" % name)
        entries[name] = (start, index)
        index += 1
    return entries


def connections(entry):
    text = "".join(entry).split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    with open(patched_path) as handle:
        patched = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(nets_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SpliceError("%s lists no net" % nets_path)

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    missing = sorted(set(names) - set(routed_entries))
    if missing:
        raise SpliceError("%d listed nets are not in %s, such as %s" % (len(missing), routed_path, missing[:5]))
    wired = sorted(name for name, (start, end) in routed_entries.items()
                   if name not in names and any("ROUTED" in line for line in routed[start:end + 1]))
    if wired:
        raise SpliceError("%d nets outside the list carry regular wires in %s, such as %s"
                          % (len(wired), routed_path, wired[:5]))

    replacements = {}
    for name in names:
        if name not in patched_entries:
            raise SpliceError("net %s is not in %s" % (name, patched_path))
        start, end = patched_entries[name]
        if any("ROUTED" in line for line in patched[start:end + 1]):
            raise SpliceError("net %s is already routed in %s" % (name, patched_path))
        routed_start, routed_end = routed_entries[name]
        entry = routed[routed_start:routed_end + 1]
        if not any("ROUTED" in line for line in entry):
            raise SpliceError("net %s has no wires in %s" % (name, routed_path))
        if connections(entry) != connections(patched[start:end + 1]):
            raise SpliceError("net %s connects other pins in the two DEFs" % name)
        replacements[start] = (end, entry)

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            end, entry = replacements[index]
            out.extend(entry)
            index = end + 1
        else:
            out.append(patched[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print("eco-splice: %d routed nets put into %d nets of %s" % (len(names), len(patched_entries), out_path))


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        sys.exit("eco-splice: %s" % error)
