#!/usr/bin/env python3
"""Derive release 1.2's netlist patch from synthesis, as a Tcl file for flow/eco_change.tcl.

usage: derive_patch.py --fresh NETLIST --base NETLIST --counters NETLIST --read-patch NETLIST
                       --lef LEF... --out TCL

The registers and clock gates that the fresh synthesis of the patched RTL has
and release 1.1's synthesis lacks are new; all of them lie in the counters.
Each comes with the logic cone that feeds it in the synthesis of the patched
rp_counters alone, traced back to the module's ports and to the registers and
clock gates that release 1.1 already has. The read side is taken from the
synthesis of eco/read_patch.v alone. The ports of both are tied to release
1.1's nets by the tables below.
"""

import argparse
import re
import sys

ESCAPED = re.compile(r'\\(\S+)\s')
INSTANCE = re.compile(r'^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($')
CONNECTION = re.compile(r'^\s+\.(\w+)\((.*?)\)\s*,?\s*$')
PORT = re.compile(r'^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;')
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG)')


def fail(message):
    sys.exit(f'derive_patch: {message}')


def plain(name):
    """A Verilog name as the netlist writes it, without the escape."""
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and input ports of the top module."""
    instances = {}
    inputs = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is not None:
                if line.strip() == ');':
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    fail(f'{path}: unread line in {current}: {line.strip()}')
                instances[current][1][match.group(1)] = plain(match.group(2))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                current = plain(match.group(2))
                if current in instances:
                    fail(f'{path}: instance {current} twice')
                instances[current] = (match.group(1), {})
                continue
            match = PORT.match(line)
            if match and match.group(1) == 'input':
                if match.group(2) is None:
                    inputs.add(match.group(4))
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f'{match.group(4)}[{bit}]')
    if not instances:
        fail(f'{path}: no instance read')
    return instances, inputs


def read_directions(paths):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs


def drivers(instances, outputs):
    """Driving instance and pin of each net."""
    driven = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            fail(f'no LEF view of {master} ({name})')
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                driven[net] = (name, pin)
    return driven


def db_name(name):
    """The database's form of a netlist name: brackets carry a backslash."""
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


def common_ending(first, second):
    count = 0
    while count < min(len(first), len(second)) and first[-1 - count] == second[-1 - count]:
        count += 1
    return count


def common_start(first, second):
    count = 0
    while count < min(len(first), len(second)) and first[count] == second[count]:
        count += 1
    return count


def peer(name, candidates):
    """The candidate whose name shares the longest ending with name, then the longest start."""
    if not candidates:
        fail(f'no peer for {name}')
    return max(sorted(candidates), key=lambda other: (common_ending(name, other), common_start(name, other)))


# Counters: each input of rp_counters that the new logic reads, and what it is
# in release 1.1. A complement is the inverse of a flop's QN, which is the
# register's own value.
COUNTERS = 'u_config.u_counters'
COUNTERS_TABLE = {
    'clk': ('clock', None, None),
    'rst': ('complement', 'u_core_reset_sync.stage2_q$_DFF_P_', 'QN'),
    'scan_en': ('port', 'scan_en', None),
    's_axis_tvalid': ('port', 's_axis_tvalid', None),
    's_axis_tready': ('complement', 'u_in_stage.tready_q$_DFF_P_', 'QN'),
    'batch_open': ('complement', 'u_in_stage.batch_open_q$_DFF_P_', 'QN'),
    'input_closed': ('complement', 'u_in_stage.input_closed_q$_DFF_P_', 'QN'),
}

# Read side: each port of rp_read_patch and what it is in release 1.1
NODE = 'u_config.u_node'


def read_patch_table():
    table = {}
    for bit in range(8):
        table[f'hop_count_n[{bit}]'] = ('output', f'{NODE}.input_flit[{88 + bit}]$_DFF_P_', 'QN')
    table['is_response_n'] = ('output', f'{NODE}.input_flit[87]$_DFF_P_', 'QN')
    table['request_write_n'] = ('output', f'{NODE}.input_flit[86]$_DFF_P_', 'QN')
    for bit in range(16):
        table[f'request_address_n[{bit}]'] = ('output', f'{NODE}.input_flit[{64 + bit}]$_DFF_P_', 'QN')
    table['snapshot_request_n'] = ('output', 'u_config.snapshot_request$_SDFFE_PP0P_', 'QN')
    table['snapshot_ack_ring_n'] = ('output', 'u_config.u_snapshot_ack_sync.stage2_q$_SDFF_PP0_', 'QN')
    table['snapshot_valid_n'] = ('output', 'u_config.snapshot_valid$_SDFFE_PP0P_', 'QN')
    for bit in range(48):
        table[f'counter_n[{bit}]'] = ('new', f'u_config.u_counters.snapshot_batch_stall_cycles[{bit}]$_DFF_P_', 'QN')
        table[f'data_d[{bit}]'] = ('d_input', f'{NODE}.output_flit[{bit}]$_DFF_P_', 'D')
        table[f'data_patched[{bit}]'] = ('rewire', f'{NODE}.output_flit[{bit}]$_DFF_P_', 'D')
    for bit in range(2):
        table[f'status_d[{bit}]'] = ('d_input', f'{NODE}.output_flit[{84 + bit}]$_DFF_P_', 'D')
        table[f'status_patched[{bit}]'] = ('rewire', f'{NODE}.output_flit[{84 + bit}]$_DFF_P_', 'D')
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--fresh', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--counters', required=True)
    parser.add_argument('--read-patch', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    fresh, fresh_inputs = read_netlist(args.fresh)
    base, _ = read_netlist(args.base)
    patch, patch_inputs = read_netlist(args.read_patch)
    module, module_inputs = read_netlist(args.counters)
    module = {f'{COUNTERS}.{name}': cell for name, cell in module.items()}
    module_driver = drivers(module, outputs)
    patch_driver = drivers(patch, outputs)

    base_sequential = {name for name, (master, _) in base.items() if SEQUENTIAL.match(master)}
    new_sequential = sorted(name for name, (master, _) in fresh.items()
                            if SEQUENTIAL.match(master) and name not in base)
    if not new_sequential:
        fail('the fresh synthesis has no register or clock gate that release 1.1 lacks')
    outside = [name for name in new_sequential if not name.startswith(COUNTERS + '.')]
    if outside:
        fail(f'{len(outside)} new registers lie outside the counters, such as {outside[0]}')
    missing = [name for name in new_sequential if name not in module]
    if missing:
        fail(f'{len(missing)} new registers are not in the counters\' synthesis, such as {missing[0]}')
    gone = sorted(name for name in base_sequential if name not in fresh)
    if gone:
        fail(f'{len(gone)} registers of release 1.1 are not in the fresh synthesis, such as {gone[0]}')

    sources = {}      # new net -> source line
    cells = []        # (name, master, peer, {pin: new net})
    rewires = []      # (base instance, pin, new net)
    net_names = {}

    def new_net(key):
        if key not in net_names:
            net_names[key] = f'eco_1_2_net_{len(net_names)}'
        return net_names[key]

    # Logic cones of the new registers in the counters' synthesis, back to what
    # release 1.1 has
    copied = set()
    pending = list(new_sequential)
    clock_loads = {}
    while pending:
        name = pending.pop()
        if name in copied:
            continue
        copied.add(name)
        master, pins = module[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if net in ('', "1'b0", "1'b1"):
                fail(f'{name}/{pin} is tied to a constant, which the patch does not make')
            if net not in module_driver:
                if net not in module_inputs:
                    fail(f'net {net} at {name}/{pin} has no driver')
                if net not in COUNTERS_TABLE:
                    fail(f'counters input {net} at {name}/{pin} is not in the table')
                kind, instance, source_pin = COUNTERS_TABLE[net]
                if kind == 'clock':
                    clock_loads[name] = 'ICG' if master.startswith('ICG') else 'DFF'
                    connections[pin] = new_net(('clock', name))
                elif kind == 'port':
                    connections[pin] = new_net(('port', instance))
                    sources[connections[pin]] = f'eco_source {connections[pin]} port {tcl_word(db_name(instance))}'
                else:
                    if instance not in base_sequential:
                        fail(f'{instance} of the counters table is not in release 1.1')
                    connections[pin] = new_net((kind, instance, source_pin))
                    sources[connections[pin]] = (f'eco_source {connections[pin]} {kind} '
                                                 f'{tcl_word(db_name(instance))} {source_pin}')
                continue
            driver, driver_pin = module_driver[net]
            if driver == name and pin in outputs[master]:
                connections[pin] = new_net(('module', net))
                continue
            if driver in base_sequential:
                connections[pin] = new_net(('output', driver, driver_pin))
                sources[connections[pin]] = (f'eco_source {connections[pin]} output '
                                             f'{tcl_word(db_name(driver))} {driver_pin}')
            else:
                connections[pin] = new_net(('module', net))
                pending.append(driver)
        cells.append((name, master, connections))

    # Clocks of the new cells come from the tree net that clocks a peer of release 1.1
    clocked = {name: ('ICG' if master.startswith('ICG') else 'DFF')
               for name, (master, pins) in fresh.items() if name in base and pins.get('CLK') == 'clk'}
    for name, kind in sorted(clock_loads.items()):
        candidates = [other for other, other_kind in clocked.items() if other_kind == kind]
        clock_peer = peer(name, candidates)
        net = new_net(('clock', name))
        sources[net] = f'eco_source {net} clock {tcl_word(db_name(clock_peer))}'

    # Read side
    table = read_patch_table()
    for port, (kind, instance, pin) in table.items():
        if kind in ('output', 'd_input', 'rewire') and instance not in base:
            fail(f'{instance} of the read table is not in release 1.1')
        if kind == 'new' and instance not in new_sequential:
            fail(f'{instance} of the read table is not a new register')
    patch_nets = {}
    for port in sorted(patch_inputs):
        if port not in table:
            fail(f'read patch input {port} is not in the table')
        kind, instance, pin = table[port]
        if kind == 'output':
            net = new_net(('output', instance, pin))
            sources[net] = f'eco_source {net} output {tcl_word(db_name(instance))} {pin}'
        elif kind == 'new':
            net = new_net(('module', module[instance][1][pin]))
        elif kind == 'd_input':
            net = new_net(('d_input', instance))
            sources[net] = f'eco_source {net} d_input {tcl_word(db_name(instance))}'
        else:
            fail(f'read patch input {port} is of kind {kind}')
        patch_nets[port] = net
    for name, (master, pins) in sorted(patch.items()):
        connections = {}
        for pin, net in sorted(pins.items()):
            if net in patch_nets:
                connections[pin] = patch_nets[net]
            elif net in table and table[net][0] == 'rewire':
                connections[pin] = new_net(('patch', net))
            elif net in patch_driver:
                connections[pin] = new_net(('patch', net))
            else:
                fail(f'read patch net {net} at {name}/{pin} has no driver')
        cells.append((f'eco_1_2_read_{name.strip("_")}', master, connections))
    for port, (kind, instance, pin) in sorted(table.items()):
        if kind != 'rewire':
            continue
        if ('patch', port) not in net_names:
            fail(f'read patch output {port} is not driven')
        rewires.append((instance, pin, net_names[('patch', port)]))

    # Copied logic of the fresh synthesis gets names of its own
    register_peers = {name: peer(name, [other for other in base_sequential
                                        if fresh.get(other, ('',))[0][:3] == fresh[name][0][:3]])
                      for name in new_sequential}
    lines = [
        '# Generated by eco/derive_patch.py from the syntheses of the patched RTL, of its',
        '# rp_counters alone and of eco/read_patch.v; edit those, not this file.',
        '',
        '# Sources in release 1.1',
    ]
    lines += [sources[net] for net in sorted(sources, key=lambda net: int(net.rsplit('_', 1)[1]))]
    lines += ['', '# New registers and clock gates, placed beside a peer of release 1.1']
    ordered = sorted(cells, key=lambda cell: (cell[0] not in new_sequential, cell[0]))
    for name, master, connections in ordered:
        if name in new_sequential:
            pins = ' '.join(f'{pin} {net}' for pin, net in sorted(connections.items()))
            lines.append(f'eco_cell {tcl_word(db_name(name))} {master} '
                         f'{tcl_word(db_name(register_peers[name]))} {{{pins}}}')
    lines += ['', '# Logic of the new registers and of the read side']
    for name, master, connections in ordered:
        if name not in new_sequential:
            cell_name = name if name.startswith('eco_1_2_') else f'eco_1_2_{name.rsplit(".", 1)[-1].strip("_")}'
            pins = ' '.join(f'{pin} {net}' for pin, net in sorted(connections.items()))
            lines.append(f'eco_cell {cell_name} {master} {{}} {{{pins}}}')
    lines += ['', '# Pins of release 1.1 that the read side takes over']
    for instance, pin, net in rewires:
        lines.append(f'eco_rewire {tcl_word(db_name(instance))} {pin} {net}')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'derive_patch: {len(new_sequential)} new registers and clock gates, '
          f'{len(cells) - len(new_sequential)} logic cells, {len(sources)} sources, '
          f'{len(rewires)} rewired pins in {args.out}')


if __name__ == '__main__':
    main()
