#!/usr/bin/env python3
"""Derive release 1.3's netlist patch from synthesis, as a Tcl file for flow/eco_1_3.tcl.

usage: derive_patch_1_3.py --fresh NETLIST --base NETLIST --lef LEF... --out TCL

A register of the fresh synthesis of release 1.3's RTL is changed when release
1.2's synthesis lacks it or has it as another kind of register (a reset taken
off or put on changes the name's ending). Each changed register takes the logic
cone that feeds it in the fresh synthesis, traced back to registers and ports.
A register of release 1.2 at the end of a cone is joined by its QN net, or by
an inverter of it for its value. Registers of release 1.2 keep their cells and
are rewired and renamed; new registers are placed beside the release 1.2
register whose name they share the most of.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_patch as common  # noqa: E402

PREFIX = 'eco_1_3'
SCOPE = 'u_config.'


def fail(message):
    sys.exit(f'derive_patch_1_3: {message}')


def stem(name):
    """A register's name without the ending that names its kind."""
    return re.sub(r'\$_\w+_$', '', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--fresh', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = common.read_directions(args.lef)
    fresh, fresh_inputs = common.read_netlist(args.fresh)
    base, _ = common.read_netlist(args.base)
    fresh_driver = common.drivers(fresh, outputs)

    def sequential(master):
        return bool(common.SEQUENTIAL.match(master))

    base_registers = {stem(name): name for name, (master, _) in base.items() if sequential(master)}
    fresh_registers = {stem(name): name for name, (master, _) in fresh.items() if sequential(master)}
    gone = sorted(set(base_registers) - set(fresh_registers))
    if gone:
        fail(f'{len(gone)} registers of release 1.2 are not in the fresh synthesis, such as {gone[0]}')
    new = sorted(fresh_registers[key] for key in fresh_registers if key not in base_registers)
    renamed = sorted(fresh_registers[key] for key in fresh_registers
                     if key in base_registers and base_registers[key] != fresh_registers[key])
    changed = new + renamed
    if not changed:
        fail('the fresh synthesis changes no register')
    outside = [name for name in changed if not name.startswith(SCOPE)]
    if outside:
        fail(f'{len(outside)} changed registers lie outside {SCOPE[:-1]}, such as {outside[0]}')
    clock_gates = [name for name in changed if fresh[name][0].startswith('ICG')]
    if clock_gates:
        fail(f'the patch makes no clock gate, and {clock_gates[0]} is one')

    sources = {}
    cells = []
    net_names = {}

    def new_net(key):
        if key not in net_names:
            net_names[key] = f'{PREFIX}_net_{len(net_names)}'
        return net_names[key]

    def register_source(register, pin, kind):
        """A net of a release 1.2 register, or the new net of a new register's output."""
        if register in new:
            if kind != 'output':
                fail(f'{register} is new, and its complement is not taken from the base')
            return new_net(('fresh', fresh[register][1][pin]))
        base_name = base_registers[stem(register)]
        net = new_net((kind, base_name, pin))
        sources[net] = f'eco_source {net} {kind} {common.tcl_word(common.db_name(base_name))} {pin}'
        return net

    copied = {}

    def trace(net):
        """The net of the patch that carries a fresh net's value."""
        if net in ("1'b0", "1'b1", ''):
            fail(f'a cone reads the constant {net!r}, which the patch does not make')
        if net not in fresh_driver:
            if net not in fresh_inputs:
                fail(f'net {net} has no driver')
            key = ('port', net)
            if key not in net_names:
                sources[new_net(key)] = f'eco_source {new_net(key)} port {common.tcl_word(common.db_name(net))}'
            return new_net(key)
        driver, pin = fresh_driver[net]
        master, pins = fresh[driver]
        if sequential(master):
            return register_source(driver, pin, 'output')

        # An inverter of a register's QN is the register's value, and two are its QN
        if master.startswith('INV'):
            inner = pins['A']
            if inner in fresh_driver:
                inner_driver, inner_pin = fresh_driver[inner]
                inner_master, inner_pins = fresh[inner_driver]
                if sequential(inner_master) and inner_driver not in new:
                    return register_source(inner_driver, inner_pin, 'complement')
                if inner_master.startswith('INV') and inner_pins['A'] in fresh_driver:
                    deep_driver, deep_pin = fresh_driver[inner_pins['A']]
                    if sequential(fresh[deep_driver][0]):
                        return register_source(deep_driver, deep_pin, 'output')

        if driver not in copied:
            copied[driver] = None
            connections = {}
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in outputs[master]:
                    connections[cell_pin] = new_net(('fresh', cell_net))
                else:
                    connections[cell_pin] = trace(cell_net)
            copied[driver] = connections
            cells.append((f'{PREFIX}_{driver.strip("_")}', master, connections))
        return new_net(('fresh', net))

    registers = []
    rewires = []
    for name in changed:
        master, pins = fresh[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin == 'CLK':
                continue
            if pin in outputs[master]:
                connections[pin] = new_net(('fresh', net))
            else:
                connections[pin] = trace(net)
        if name in new:
            candidates = [other for other in base_registers.values() if base[other][0][:3] == master[:3]]
            peer = max(sorted(candidates), key=lambda other: common.common_start(name, other))
            clock = new_net(('clock', name))
            sources[clock] = f'eco_source {clock} clock {common.tcl_word(common.db_name(peer))}'
            connections['CLK'] = clock
            registers.append((name, master, peer, connections))
        else:
            base_name = base_registers[stem(name)]
            for pin, net in sorted(connections.items()):
                if pin not in outputs[master]:
                    rewires.append((base_name, pin, net))
            registers.append((name, master, base_name, None))

    lines = [
        '# Generated by eco/derive_patch_1_3.py from the synthesis of release 1.3\'s RTL and',
        '# that of release 1.2; edit the RTL, not this file.',
        '',
        '# Sources in release 1.2',
    ]
    lines += [sources[net] for net in sorted(sources, key=lambda net: int(net.rsplit('_', 1)[1]))]
    lines += ['', '# New registers, placed beside a peer of release 1.2']
    for name, master, peer, connections in registers:
        if connections is not None:
            pins = ' '.join(f'{pin} {net}' for pin, net in sorted(connections.items()))
            lines.append(f'eco_cell {common.tcl_word(common.db_name(name))} {master} '
                         f'{common.tcl_word(common.db_name(peer))} {{{pins}}}')
    lines += ['', '# Logic of the changed registers']
    for name, master, connections in sorted(cells):
        pins = ' '.join(f'{pin} {net}' for pin, net in sorted(connections.items()))
        lines.append(f'eco_cell {name} {master} {{}} {{{pins}}}')
    lines += ['', '# Registers of release 1.2 that take the new logic, and their new names']
    for instance, pin, net in rewires:
        lines.append(f'eco_rewire {common.tcl_word(common.db_name(instance))} {pin} {net}')
    for name, master, base_name, connections in registers:
        if connections is None:
            lines.append(f'eco_rename {common.tcl_word(common.db_name(base_name))} '
                         f'{common.tcl_word(common.db_name(name))}')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'derive_patch_1_3: {len(new)} new registers, {len(renamed)} registers rewired and renamed, '
          f'{len(cells)} logic cells, {len(sources)} sources in {args.out}')


if __name__ == '__main__':
    main()
