#!/usr/bin/env python3
"""Scan chains of a level's netlist: trace them, then judge a shift simulation.

usage: check_scan.py trace TOP OUT_DIR NETLIST...
       check_scan.py compare OUT_DIR SIM_LOG
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_\w+$")
SEARCH_DEPTH = 12
MIN_WINDOW = 64


class TraceError(Exception):
    pass


def index_loads(module):
    loads = {}
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((name, pin, position))
    outputs = {}
    for target, source in module.aliases.items():
        outputs.setdefault(source, []).append(target)
    return loads, outputs


def is_scan_out(module, bit):
    return bit.split("[")[0] == "scan_out" and module.ports.get("scan_out", ("wire",))[0] == "output"


def endpoints(modules, indexes, module, net):
    """Scan inputs, partition scan inputs and scan outputs that a net reaches through buffers."""
    loads, outputs = indexes[module.name]
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        current, inversion, depth = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for target in [current] + outputs.get(current, []):
            if is_scan_out(module, target):
                found.append(("port", target, inversion))
        for name, pin, position in loads.get(current, []):
            master, pins = module.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversion))
            elif master in modules and pin.startswith("scan_in"):
                found.append(("block", (name, pin, position), inversion))
            elif pin == "A" and depth < SEARCH_DEPTH and (BUFFER.match(master) or INVERTER.match(master)):
                output = pins.get("Y")
                if output:
                    frontier.append((output[0], inversion ^ bool(INVERTER.match(master)), depth + 1))
    return found


def trace_chain(modules, indexes, top, bit, limit):
    module = modules[top]
    net = "scan_in[%d]" % bit
    stack = []
    path = ""
    flops = []
    inversion = 0
    visited = set()
    while True:
        ends = endpoints(modules, indexes, module, net)
        if len(ends) != 1:
            where = path + net
            raise TraceError("chain %d %s at net %s after %d flops: %s" % (
                bit, "ends" if not ends else "forks", where, len(flops), [e[:2] for e in ends][:4]))
        kind, what, flip = ends[0]
        inversion ^= flip
        if kind == "flop":
            full = path + what
            if full in visited or len(flops) > limit:
                raise TraceError("chain %d loops at %s" % (bit, full))
            visited.add(full)
            flops.append(full)
            master, pins = module.instances[what]
            inversion ^= 1 if "QN" in pins else 0
            output = pins.get("QN") or pins.get("Q")
            if not output:
                raise TraceError("chain %d: flop %s drives nothing" % (bit, full))
            net = output[0]
        elif kind == "block":
            name, pin, position = what
            master, pins = module.instances[name]
            child = modules[master]
            stack.append((module, path, name))
            net = child.bits(pin)[position]
            module = child
            path = path + name + "/"
        else:
            if not stack:
                if what != "scan_out[%d]" % bit:
                    raise TraceError("chain %d ends at %s" % (bit, what))
                return flops, inversion
            parent, parent_path, name = stack.pop()
            port = what.split("[")[0]
            master, pins = parent.instances[name]
            position = module.bits(port).index(what)
            net = pins[port][position]
            module, path = parent, parent_path


def count_flops(modules, name, pattern, prefix=""):
    found = []
    for instance, (master, _) in modules[name].instances.items():
        if master in modules:
            found.extend(count_flops(modules, master, pattern, prefix + instance + "/"))
        elif pattern.match(master):
            found.append(prefix + instance)
    return found


def spare_flops(modules, name, prefix=""):
    """Scan flops named spare_*, split into those clocked by a tie cell and the others with their clock net."""
    tied = []
    loose = []
    module = modules[name]
    tie_nets = set()
    for master, pins in module.instances.values():
        if TIE_CELL.match(master):
            tie_nets.update(pins.get("L", []) + pins.get("H", []))
    for instance, (master, pins) in module.instances.items():
        if master in modules:
            inner_tied, inner_loose = spare_flops(modules, master, prefix + instance + "/")
            tied.extend(inner_tied)
            loose.extend(inner_loose)
        elif SCAN_FLOP.match(master) and instance.startswith("spare_"):
            clock = pins.get("CLK", [None])[0]
            if clock in tie_nets:
                tied.append(prefix + instance)
            else:
                loose.append((prefix + instance, clock))
    return tied, loose


def trace(top, out_dir, paths):
    modules = netlist.read(paths)
    if top not in modules:
        raise TraceError("no module %s in %s" % (top, paths))
    for master, _ in modules[top].instances.values():
        if master not in modules and master.startswith("mussel_"):
            raise TraceError("no netlist for %s" % master)
    if "scan_in" not in modules[top].ports:
        raise TraceError("%s has no scan_in port" % top)
    indexes = {name: index_loads(module) for name, module in modules.items()}
    scan_flops = count_flops(modules, top, SCAN_FLOP)
    others = count_flops(modules, top, OTHER_FLOP)
    width = len(modules[top].bits("scan_in"))

    # spare flops, clock tied off, belong to no chain
    failures = []
    spares, loose = spare_flops(modules, top)
    for flop, clock in loose:
        failures.append("spare flop %s has its clock on %s, which no tie cell drives" % (flop, clock))
    chained = sorted(set(scan_flops) - set(spares))

    chains = []
    on_chains = set()
    for bit in range(width):
        try:
            flops, inversion = trace_chain(modules, indexes, top, bit, len(scan_flops))
        except TraceError as error:
            failures.append(str(error))
            continue
        if not flops:
            failures.append("chain %d holds no flops" % bit)
        shared = on_chains.intersection(flops)
        if shared:
            failures.append("chain %d shares %d flops with other chains" % (bit, len(shared)))
        on_chains.update(flops)
        chains.append({"bit": bit, "length": len(flops), "inverted": inversion,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None})

    missing = sorted(set(chained) - on_chains)
    if missing:
        failures.append("%d of %d scan flops are on no chain, such as %s" % (len(missing), len(chained), missing[:3]))
    spares_on_chains = sorted(on_chains.intersection(spares))
    if spares_on_chains:
        failures.append("%d spare flops are on chains, such as %s" % (len(spares_on_chains), spares_on_chains[:3]))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "chains.json"), "w") as handle:
        json.dump({"top": top, "netlists": paths, "scan_flops": len(chained), "spare_flops": len(spares),
                   "other_flops": len(others), "chains": chains, "failures": failures}, handle, indent=1)
    longest = max((chain["length"] for chain in chains), default=0)
    # after the longest chain has filled, a window at least as long again
    with open(os.path.join(out_dir, "cycles"), "w") as handle:
        handle.write("%d\n" % (longest + max(longest, MIN_WINDOW) + 16))
    print("%s: %d chains traced, %d scan flops, %d spare scan flops left out, %d flops off the chains, longest chain %d" % (
        top, len(chains), len(chained), len(spares), len(others), longest))
    for failure in failures:
        print("  " + failure)
    if failures:
        print("scan-check %s: FAIL" % top)
    return not failures


def compare(out_dir, log_path):
    with open(os.path.join(out_dir, "chains.json")) as handle:
        plan = json.load(handle)
    failures = list(plan["failures"])
    inputs = []
    outputs = []
    with open(log_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "SHIFT":
                if int(words[1]) != len(inputs):
                    failures.append("cycle %s out of order in %s" % (words[1], log_path))
                    break
                inputs.append(words[2][::-1])
                outputs.append(words[3][::-1])
    if not inputs:
        failures.append("no SHIFT lines in %s" % log_path)

    rows = []
    for chain in plan["chains"]:
        bit, length, inversion = chain["bit"], chain["length"], chain["inverted"]
        window = len(inputs) - length
        if window < MIN_WINDOW:
            failures.append("chain %d: %d cycles leave a window of %d after its %d flops" % (bit, len(inputs), window, length))
            continue
        wrong = 0
        first_wrong = None
        for cycle in range(length, len(inputs)):
            expected = inputs[cycle - length][bit]
            seen = outputs[cycle][bit]
            if expected not in "01":
                failures.append("chain %d: scan_in is %s in cycle %d" % (bit, expected, cycle - length))
                break
            if seen != str(int(expected) ^ inversion):
                wrong += 1
                if first_wrong is None:
                    first_wrong = (cycle, seen)
        if wrong:
            failures.append("chain %d: %d of %d cycles differ from the input %d cycles earlier, first in cycle %d (%s)" % (
                bit, wrong, window, length, first_wrong[0], first_wrong[1]))
        rows.append((bit, length, "yes" if inversion else "no", window - wrong, window))

    print("%-6s %7s %9s %s" % ("chain", "length", "inverted", "cycles matched"))
    for row in rows:
        print("%-6d %7d %9s %d of %d" % row)
    lengths = [chain["length"] for chain in plan["chains"]]
    print("%s: %d scan flops on %d chains, lengths %d to %d, %d shift cycles" % (
        plan["top"], sum(lengths), len(lengths), min(lengths, default=0), max(lengths, default=0), len(inputs)))
    for failure in failures:
        print("  " + failure)
    print("scan-check %s: %s" % (plan["top"], "FAIL" if failures else "PASS"))
    return not failures


def main(argv):
    if len(argv) >= 4 and argv[1] == "trace":
        try:
            return 0 if trace(argv[2], argv[3], argv[4:]) else 1
        except (TraceError, OSError, KeyError, ValueError) as error:
            print("scan-check %s: FAIL, %s" % (argv[2], error))
            return 1
    if len(argv) == 4 and argv[1] == "compare":
        try:
            return 0 if compare(argv[2], argv[3]) else 1
        except (OSError, ValueError, KeyError) as error:
            print("scan-check: FAIL, %s" % error)
            return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
