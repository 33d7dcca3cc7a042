#!/usr/bin/env python3
"""The nets whose wires or pins differ between the base DEF and the ECO'd DEF
must be exactly the ECO's net list, and components and special nets must be
equal."""
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    parts = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("eco-nets: FAIL, %s has no %s section" % (path, name))
        parts[name] = match.group(1)
    nets = {}
    for block in parts["NETS"].split(";\n"):
        match = re.search(r"^\s*- (\S+)", block, re.M)
        if match:
            nets[match.group(1)] = block.strip()
    return parts, nets


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_changed_nets.py BASE.def ECO.def NETS.txt")
    base, base_nets = sections(sys.argv[1])
    eco, eco_nets = sections(sys.argv[2])
    with open(sys.argv[3]) as handle:
        listed = set(handle.read().split())
    changed = {name for name in set(base_nets) | set(eco_nets) if base_nets.get(name) != eco_nets.get(name)}
    failures = []
    for name in ("COMPONENTS", "SPECIALNETS"):
        if base[name] != eco[name]:
            failures.append("%s differ" % name)
    if changed - listed:
        failures.append("changed but not listed: %s" % " ".join(sorted(changed - listed)[:10]))
    if listed - changed:
        failures.append("listed but unchanged: %s" % " ".join(sorted(listed - changed)[:10]))
    print("eco-nets: %d nets changed, %d listed" % (len(changed), len(listed)))
    if failures:
        for failure in failures:
            print("eco-nets: " + failure)
        print("eco-nets: FAIL")
        return 1
    print("eco-nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
