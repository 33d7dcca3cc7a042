#!/usr/bin/env python3
"""Length, resistance and capacitance of clock nets on a routed layout."""

import argparse
import collections
import re
import sys


def spef_nets(path, names):
    """Total capacitance (fF) and resistance (ohm) of the named nets."""
    mapping = {}
    found = {}
    net = None
    section = None
    scale = {'cap': None, 'res': None}
    units = {'FF': 1.0, 'PF': 1000.0, 'NF': 1e6, 'OHM': 1.0, 'KOHM': 1000.0}
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                _, value, unit = line.split()
                scale['cap' if line.startswith('*C_UNIT') else 'res'] = float(value) * units[unit.upper()]
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'(\*\d+)\s+(\S+)', line)
                if match:
                    mapping[match.group(1)] = match.group(2).replace('\\', '')
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                token = line.split()[1]
                name = mapping.get(token, token)
                net = name if name in names else None
                if net:
                    found[net] = {'cap': 0.0, 'res': 0.0, 'pins': 0}
                section = None
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif section == 'conn' and line.startswith(('*P ', '*I ')):
                found[net]['pins'] += 1
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                net = None
            elif section in ('cap', 'res'):
                fields = line.split()
                if section == 'cap' and len(fields) in (3, 4):
                    found[net]['cap'] += float(fields[-1]) * scale['cap']
                elif section == 'res' and len(fields) == 4:
                    found[net]['res'] += float(fields[-1]) * scale['res']
    if None in scale.values():
        raise SystemExit(f'clock-trunk: {path} gives no *C_UNIT or *R_UNIT')
    return found


def def_wires(path, names):
    """Routed length of the named nets by layer, in um."""
    lengths = {name: collections.Counter() for name in names}
    units = 1000.0
    net = None
    in_nets = False
    with open(path) as layout:
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS'):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1].replace('\\', '')
                net = name if name in names else None
            if net is None:
                continue
            match = re.search(r'(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*\(\s*(\S+)\s+(\S+)', text)
            if match:
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == '*' else int(match.group(4))
                y2 = y1 if match.group(5) == '*' else int(match.group(5))
                lengths[net][match.group(1)] += (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--rule', nargs=4, action='append', default=[],
                        metavar=('NET', 'LAYER', 'SHARE', 'OHM_PER_UM'),
                        help='fail unless SHARE of the net lies on LAYER at no more than OHM_PER_UM')
    parser.add_argument('--pin-wire', nargs=2, action='append', default=[], metavar=('NET', 'MAX_UM'),
                        help='fail unless the net joins two pins over at most MAX_UM of wire')
    parser.add_argument('nets', nargs='+')
    args = parser.parse_args()

    names = set(args.nets) | {rule[0] for rule in args.rule} | {rule[0] for rule in args.pin_wire}
    parasitics = spef_nets(args.spef, names)
    wires = def_wires(args.layout, names)
    status = 0
    for name in args.nets:
        length = sum(wires[name].values())
        if name not in parasitics or length == 0:
            print(f'clock-trunk: {name} has no wires or no parasitics', file=sys.stderr)
            status = 1
            continue
        cap = parasitics[name]['cap']
        res = parasitics[name]['res']
        layers = ' '.join(f'{layer} {value:.1f}' for layer, value in sorted(wires[name].items()))
        line = f'{name}: {length:.1f} um ({layers}), {res:.0f} ohm, {cap:.2f} fF'
        # per length only where one wire joins two pins
        if parasitics[name]['pins'] == 2:
            line += f', {res / length:.2f} ohm/um, {cap / length:.3f} fF/um'
        print(line)
    for name, layer, share, limit in args.rule:
        length = sum(wires[name].values())
        if name not in parasitics or length == 0:
            print(f'clock-trunk: FAIL, {name} has no wires or no parasitics', file=sys.stderr)
            status = 1
            continue
        on_layer = wires[name][layer] / length
        per_um = parasitics[name]['res'] / length
        if on_layer < float(share) or per_um > float(limit) or parasitics[name]['pins'] != 2:
            print(f'clock-trunk: FAIL, {name} has {on_layer:.0%} of its wire on {layer} at {per_um:.2f} ohm/um '
                  f'and {parasitics[name]["pins"]} pins (rule: {float(share):.0%} at most {limit} ohm/um, 2 pins)',
                  file=sys.stderr)
            status = 1
        else:
            print(f'clock-trunk: {name} keeps its rule, {on_layer:.0%} on {layer} at {per_um:.2f} ohm/um')
    # a clock pin that drives its entry buffer alone
    for name, limit in args.pin_wire:
        length = sum(wires.get(name, {}).values())
        pins = parasitics.get(name, {}).get('pins')
        if name not in parasitics or length == 0:
            print(f'clock-trunk: FAIL, {name} has no wires or no parasitics', file=sys.stderr)
            status = 1
        elif pins != 2 or length > float(limit):
            print(f'clock-trunk: FAIL, {name} joins {pins} pins over {length:.1f} um (rule: 2 pins, at most {limit} um)',
                  file=sys.stderr)
            status = 1
        else:
            print(f'clock-trunk: {name} keeps its rule, 2 pins over {length:.1f} um')
    return status


if __name__ == '__main__':
    sys.exit(main())
