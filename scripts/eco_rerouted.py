#!/usr/bin/env python3
"""Nets whose wires an ECO changed, by cause, from the base DEF and the ECO's DEF.

usage: eco_rerouted.py BASE.def ECO.def [--list FILE] [--cells FILE]

A net is new, or has other pins than in the base (the ECO touched it), or has
the same pins and other wires (the router moved it to make way). Special nets
are left out. The counts go to standard output, the names by cause to the
--list file, and the cells that the ECO added, fill aside, to the --cells file.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
FILL = re.compile(r'^(FILLER|DECAP)')
NET_START = re.compile(r'^\s*-\s+(\S+)')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def fail(message):
    sys.exit(f'eco_rerouted: {message}')


def read_nets(path):
    """{net: (pins, wires)} of the NETS section."""
    nets = {}
    inside = False
    name = None
    pins = []
    wires = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith('NETS '):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            match = NET_START.match(line)
            if match and name is None:
                name = match.group(1)
                pins = PIN.findall(line[match.end():])
                wires = []
                rest = line[match.end():]
            else:
                rest = line
                if name is None:
                    fail(f'{path}: unread line in NETS: {line.strip()}')
                if '+ ROUTED' in line or '+ FIXED' in line or '+ NEW' in line or line.strip().startswith('NEW'):
                    wires.append(' '.join(line.split()))
                elif not wires:
                    pins.extend(PIN.findall(line))
                else:
                    wires.append(' '.join(line.split()))
            if rest.rstrip().endswith(';'):
                nets[name] = (tuple(sorted(pins)), tuple(sorted(wires)))
                name = None
    if not inside:
        fail(f'{path}: no NETS section')
    if name is not None:
        fail(f'{path}: net {name} is not closed')
    if not nets:
        fail(f'{path}: no net read')
    return nets


def read_cells(path):
    """{cell: master} of the COMPONENTS section, fill aside."""
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith('COMPONENTS ')
                continue
            if line.startswith('END COMPONENTS'):
                return cells
            match = COMPONENT.match(line)
            if match and not FILL.match(match.group(2)):
                cells[match.group(1)] = match.group(2)
    fail(f'{path}: no COMPONENTS section')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('--list')
    parser.add_argument('--cells')
    args = parser.parse_args()

    base = read_nets(args.base)
    eco = read_nets(args.eco)
    causes = {'new': [], 'touched': [], 'moved': [], 'gone': []}
    for name, (pins, wires) in eco.items():
        if name not in base:
            causes['new'].append(name)
        elif base[name][0] != pins:
            causes['touched'].append(name)
        elif base[name][1] != wires:
            causes['moved'].append(name)
    causes['gone'] = [name for name in base if name not in eco]

    print(f'nets: {len(base)} in the base, {len(eco)} after the ECO')
    for cause, text in (('new', 'new nets'), ('touched', 'base nets with other pins'),
                        ('moved', 'base nets with the same pins and other wires'),
                        ('gone', 'base nets gone')):
        print(f'{text}: {len(causes[cause])}')
    if args.cells:
        base_cells = read_cells(args.base)
        added = sorted(name for name in read_cells(args.eco) if name not in base_cells)
        print(f'cells added, fill aside: {len(added)}')
        with open(args.cells, 'w') as out:
            out.write(''.join(f'{name}\n' for name in added))
    if args.list:
        with open(args.list, 'w') as out:
            for cause in ('new', 'touched', 'moved', 'gone'):
                for name in sorted(causes[cause]):
                    out.write(f'{cause}\t{name}\n')


if __name__ == '__main__':
    main()
