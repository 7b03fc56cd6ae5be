#!/usr/bin/env python3
# ==========================================================================
# port_patch.py
# Layout patch of new module instances from a new synthesis
# ==========================================================================

import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'L', 'H'}


def plain(name):
    return name.strip().lstrip('\\')


def base(net):
    return net.split('[')[0]


def layout_name(prefix, name):
    return prefix + '/' + plain(name).replace('[', '\\[').replace(']', '\\]')


# --------------------------------------------------------------------------
# Synthesized modules
# --------------------------------------------------------------------------

def read_module(path, instance):
    text = open(path).read()
    pattern = re.compile(r'^module \\mau_\w+\$mau\.' + re.escape(instance.replace('/', '.')) + r' \((.*?)\);(.*?)^endmodule',
                         re.MULTILINE | re.DOTALL)
    found = pattern.search(text)
    if not found:
        sys.exit(f'port_patch: no module for {instance} in {path}')
    ports = {plain(port) for port in found.group(1).split(',')}
    body = found.group(2)
    cells = []
    for master, name, pins in CELL.findall(body):
        if master in {'input', 'output', 'wire', 'module', 'assign'}:
            continue
        cells.append((plain(name), master, {pin: plain(net) for pin, net in PIN.findall(pins)}))
    for line in re.findall(r'^\s*assign\s+(.*?);', body, re.MULTILINE):
        sys.exit(f'port_patch: {instance} has an assign ({line}), which the patch cannot place')
    return ports, cells


# --------------------------------------------------------------------------
# Layout netlist
# --------------------------------------------------------------------------

def read_layout(path):
    cells = {}
    with open(path) as handle:
        current = None
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'I':
                current = fields[1]
                cells[current] = {'master': fields[2], 'x': float(fields[3]), 'y': float(fields[4]), 'pins': {}}
            elif fields[0] == 'P':
                cells[current]['pins'][fields[1]] = fields[2]
    return cells


# Parent net on each port of a child instance, from the parent's module in
# the new synthesis
def child_connections(synth, parent, child):
    text = open(synth).read()
    pattern = re.compile(r'^module \\mau_\w+\$mau\.' + re.escape(parent.replace('/', '.')) + r' \(.*?\);(.*?)^endmodule',
                         re.MULTILINE | re.DOTALL)
    found = pattern.search(text)
    if not found:
        sys.exit(f'port_patch: no module for {parent} in {synth}')
    instance = re.search(r'^\s*\\\S+\s+' + re.escape(child) + r'\s*\((.*?)\);', found.group(1), re.MULTILINE | re.DOTALL)
    if not instance:
        sys.exit(f'port_patch: no instance {child} in {parent}')
    return {pin: plain(net) for pin, net in PIN.findall(instance.group(1))}


# Top-level net on each port bit of an instance of the top module, from the
# old synthesis, as the layout names it
def top_bits(old_synth, instance):
    text = open(old_synth).read()
    found = re.search(r'^module mau\(.*?\);(.*?)^endmodule', text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f'port_patch: no top module in {old_synth}')
    cell = re.search(r'^\s*\\\S+\s+' + re.escape(instance) + r'\s*\((.*?)\);', found.group(1), re.MULTILINE | re.DOTALL)
    if not cell:
        sys.exit(f'port_patch: no instance {instance} in the top module')
    bits = {}
    for pin, value in re.findall(r'\.([A-Za-z0-9_]+)\((.*?)\)(?=,\s*\.|\s*$)', cell.group(1), re.DOTALL):
        value = value.strip()
        if value.startswith('{'):
            nets = [plain(net) for net in value.strip('{} ').split(',')]
            for index, net in enumerate(reversed(nets)):
                bits[f'{pin}[{index}]'] = net.replace('[', '\\[').replace(']', '\\]')
        else:
            bits[pin] = plain(value).replace('[', '\\[').replace(']', '\\]')
    return bits


# Layout net of each net of a parent level, through the pins of its cells
# in the old synthesis. A net buffered into branches takes the branch that
# most of its pins lie on.
def parent_nets(old_synth, parent, layout, counts=None):
    ports, cells = read_module(old_synth, parent)
    found = collections.defaultdict(collections.Counter)
    for name, master, pins in cells:
        if not master.endswith('_ASAP7_75t_L') and not master.endswith('_ASAP7_75t_R') \
           and not master.endswith('_ASAP7_75t_SL'):
            continue
        cell = layout.get(layout_name(parent, name))
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell['pins'] and cell['pins'][pin] != '-':
                found[net][cell['pins'][pin]] += 1
    if counts is not None:
        counts.update({net: len(counter) for net, counter in found.items()})
    return {net: counter.most_common(1)[0][0] for net, counter in found.items()}


# Share of a level's cells in the old synthesis that the layout holds under
# the same name with the same function. The layout's names are those of the
# synthesis of its first layout, so a parent net looked up through another
# synthesis, whose generated names differ, would land on an unrelated net.
# A cell is compared by its master without drive strength and flavour. The
# flow removes the synthesis buffers and ties, and its scan insertion swaps
# each DFFHQN for an SDFH, so those are left out or taken as equal.
def family(master):
    found = re.match(r'(.*?)x(p\d+|\d+)', master)
    name = found.group(1) if found else master
    return 'DFFHQN' if name == 'SDFH' else name


def check_names(old_synth, parent, layout, least=0.9):
    ports, cells = read_module(old_synth, parent)
    mapped = [(master, layout.get(layout_name(parent, name))) for name, master, pins in cells
              if master.endswith(('_ASAP7_75t_L', '_ASAP7_75t_R', '_ASAP7_75t_SL'))
              and family(master) != 'BUF' and not family(master).startswith('TIE')]
    same = sum(1 for master, cell in mapped if cell is not None and family(cell['master']) == family(master))
    share = same / len(mapped) if mapped else 0.0
    print(f'port_patch: {parent}: {same} of {len(mapped)} cells of {old_synth} have their name and function in the layout')
    if share < least:
        sys.exit(f'port_patch: {parent}: only {share:.0%} of the cells of {old_synth} match the layout by name and '
                 f'function (at least {least:.0%}), so its nets cannot be looked up through that synthesis')


def main():
    parser = argparse.ArgumentParser(description='Patch new module instances into a layout from a new synthesis.')
    parser.add_argument('--synth', required=True)
    parser.add_argument('--old-synth', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--new', action='append', required=True,
                        help='INSTANCE=X,Y of an instance that the layout lacks')
    parser.add_argument('--parent', action='append', default=[],
                        help='INSTANCE=PARENT: ports not bound take the parent net of the same name')
    parser.add_argument('--bind', action='append', default=[], help='INSTANCE:PORT=NET, PORT a bit or a scalar')
    parser.add_argument('--lookup', action='append', default=[],
                        help='INSTANCE:NET, a net of an old level that must lie on one layout net')
    parser.add_argument('--patch', required=True)
    args = parser.parse_args()

    layout = read_layout(args.layout)
    binds = {}
    for item in args.bind:
        key, net = item.split('=', 1)
        instance, port = key.split(':')
        binds[(instance, port)] = net
    parents = dict(item.split('=') for item in args.parent)

    for parent in sorted(set(parents.values()) | {item.split(':')[0] for item in args.lookup}):
        check_names(args.old_synth, parent, layout)

    lines = []
    for item in args.lookup:
        instance, name = item.split(':')
        counts = {}
        nets = parent_nets(args.old_synth, instance, layout, counts)
        if name not in nets:
            sys.exit(f'port_patch: no layout net for {instance} net {name}')
        if counts[name] != 1:
            sys.exit(f'port_patch: {instance} net {name} lies on {counts[name]} layout nets')
        lines.append(f'lookup {instance}:{name} {nets[name]}')

    for item in args.new:
        instance, place = item.split('=')
        centre = tuple(float(value) for value in place.split(','))
        ports, cells = read_module(args.synth, instance)
        if any(name.startswith(instance + '/') for name in layout):
            sys.exit(f'port_patch: {instance} is new, but the layout has cells under it')
        above = {}
        if instance in parents:
            parent = parents[instance]
            nets = parent_nets(args.old_synth, parent, layout)
            wiring = child_connections(args.synth, parent, instance.split('/')[-1])
            wiring_back = {net: port for port, net in wiring.items() if '[' not in net}
            for port, net in wiring.items():
                if '[' in net or net not in nets:
                    # A bus port: each bit takes the parent bit of the same index
                    for bit, layout_net in nets.items():
                        if bit.startswith(net + '['):
                            above[port + bit[len(net):]] = layout_net
                else:
                    above[port] = nets[net]

            # Bits that no old cell of the parent holds in the layout take the
            # top-level net on the parent's port of the same name
            if '/' not in parent:
                layout_nets = {net for cell in layout.values() for net in cell['pins'].values()}
                for bit, net in top_bits(args.old_synth, parent).items():
                    port = wiring_back.get(bit.split('[')[0])
                    if port is None:
                        continue
                    child_bit = port + bit[len(bit.split('[')[0]):]
                    if child_bit not in above and net in layout_nets:
                        above[child_bit] = net

        # Layout net of every port bit that a cell uses
        port_nets = {}
        missing = []
        for name, master, pins in cells:
            for pin, net in pins.items():
                if base(net) not in ports or net in port_nets:
                    continue
                if (instance, net) in binds:
                    port_nets[net] = binds[(instance, net)]
                elif net in above:
                    port_nets[net] = above[net]
                else:
                    missing.append(net)
        if missing:
            sys.exit(f'port_patch: no layout net for {instance} ports {" ".join(sorted(set(missing)))}')

        # Cells that drive nothing, and those that feed only them, are dead
        loads = collections.defaultdict(list)
        for name, master, pins in cells:
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    loads[net].append(name)
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, master, pins in cells:
                if name in dead:
                    continue
                outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
                if outputs and all(net not in port_nets and not [load for load in loads[net] if load not in dead]
                                   for net in outputs):
                    dead.add(name)
                    changed = True

        created = set()
        for name, master, pins in cells:
            if name in dead:
                continue
            full = layout_name(instance, name)
            lines.append(f'cell {full} {master} {centre[0]:.3f} {centre[1]:.3f}')
            for pin, net in sorted(pins.items()):
                if net in port_nets:
                    target = port_nets[net]
                else:
                    target = layout_name(instance, net)
                    if target not in created:
                        lines.append(f'net {target}')
                        created.add(target)
                lines.append(f'connect {full} {pin} {target}')
        lines.append(f'# {instance}: {len(cells) - len(dead)} cells, {len(dead)} dead, {len(port_nets)} port bits')

    with open(args.patch, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
