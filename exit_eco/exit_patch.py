#!/usr/bin/env python3
# ==========================================================================
# exit_patch.py
# Layout patch of the resynthesized reset synchronizers
# ==========================================================================

import argparse
import re
import sys

CELL = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK'}


def plain(name):
    return name.strip().lstrip('\\')


def layout_name(prefix, name):
    return prefix + '/' + plain(name).replace('[', '\\[').replace(']', '\\]')


# --------------------------------------------------------------------------
# Synthesized modules
# --------------------------------------------------------------------------

def read_module(path, instance):
    text = open(path).read()
    pattern = re.compile(r'^module \\mau_\w+\$mau\.' + re.escape(instance) + r' \((.*?)\);(.*?)^endmodule',
                         re.MULTILINE | re.DOTALL)
    found = pattern.search(text)
    if not found:
        sys.exit(f'exit_patch: no module for {instance} in {path}')
    ports = [plain(port) for port in found.group(1).split(',')]
    body = found.group(2)
    cells = []
    for master, name, pins in CELL.findall(body):
        if master in {'input', 'output', 'wire', 'module', 'assign'}:
            continue
        cells.append((plain(name), master, {pin: plain(net) for pin, net in PIN.findall(pins)}))
    for line in re.findall(r'^\s*assign\s+(.*?);', body, re.MULTILINE):
        sys.exit(f'exit_patch: {instance} has an assign ({line}), which the patch cannot place')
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


def main():
    parser = argparse.ArgumentParser(description='Patch the reset synchronizers of a layout from a new synthesis.')
    parser.add_argument('--old-synth', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--instance', action='append', required=True, help='hierarchical instance, a/b')
    parser.add_argument('--bind', action='append', default=[], help='INSTANCE:PORT=NET for a new port')
    parser.add_argument('--open', action='append', default=[], help='INSTANCE:PORT left unconnected')
    parser.add_argument('--new', action='append', default=[], help='INSTANCE=X,Y of an instance that the layout lacks')
    parser.add_argument('--patch', required=True)
    args = parser.parse_args()

    layout = read_layout(args.layout)
    binds = {}
    for item in args.bind:
        key, net = item.split('=', 1)
        binds[tuple(key.split(':'))] = net

    open_ports = {tuple(item.split(':')) for item in args.open}
    new_places = {}
    for item in args.new:
        instance, place = item.split('=')
        new_places[instance] = tuple(float(value) for value in place.split(','))

    lines = []
    for instance in args.instance + list(new_places):
        dotted = instance.replace('/', '.')
        if instance in new_places:
            old_ports, old_cells = [], []
        else:
            old_ports, old_cells = read_module(args.old_synth, dotted)
        new_ports, new_cells = read_module(args.synth, dotted)

        # Layout net of each old port, through a pin of an old cell on it
        port_nets = {}
        for name, master, pins in old_cells:
            cell = layout.get(layout_name(instance, name))
            if cell is None:
                sys.exit(f'exit_patch: {layout_name(instance, name)} of the old synthesis is not in the layout')
            for pin, net in pins.items():
                if net in old_ports and pin in cell['pins']:
                    found = cell['pins'][pin]
                    if port_nets.setdefault(net, found) != found:
                        sys.exit(f'exit_patch: port {instance}.{net} lies on {port_nets[net]} and {found}')
        for port in new_ports:
            if (instance, port) in binds:
                port_nets[port] = binds[(instance, port)]
        missing = [port for port in new_ports if port not in port_nets and (instance, port) not in open_ports]
        if missing:
            sys.exit(f'exit_patch: no layout net for {instance} ports {" ".join(missing)}')

        # Cells that drive only an unbound port, and those that feed only
        # them, are dead
        loads = {}
        for name, master, pins in new_cells:
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    loads.setdefault(net, []).append(name)
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, master, pins in new_cells:
                if name in dead:
                    continue
                outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
                if outputs and all(net not in port_nets and not [load for load in loads.get(net, []) if load not in dead]
                                   for net in outputs):
                    dead.add(name)
                    changed = True

        # Old cells of the instance go, except flops that the new synthesis
        # keeps with name and master
        prefix = instance + '/'
        kept = {}
        new_by_name = {layout_name(instance, name): master for name, master, pins in new_cells}
        members = [name for name in layout if name.startswith(prefix) and '/' not in name[len(prefix):]]
        if instance in new_places:
            if members:
                sys.exit(f'exit_patch: {instance} is new, but the layout has cells under {prefix}')
            centre = new_places[instance]
        elif not members:
            sys.exit(f'exit_patch: no layout cell under {prefix}')
        else:
            xs = [layout[name]['x'] for name in members]
            ys = [layout[name]['y'] for name in members]
            centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        for name in members:
            if new_by_name.get(name) == layout[name]['master'] and 'DFF' in layout[name]['master']:
                kept[name] = layout[name]
                lines.append(f'detach {name}')
            else:
                lines.append(f'remove {name} {layout[name]["master"]}')

        # New cells at the centre of the old ones, and their nets
        created = set()
        for name, master, pins in new_cells:
            if name in dead:
                continue
            full = layout_name(instance, name)
            if full in kept:
                where = kept[full]
            else:
                where = {'x': centre[0], 'y': centre[1]}
                lines.append(f'cell {full} {master} {where["x"]:.3f} {where["y"]:.3f}')
            for pin, net in sorted(pins.items()):
                if net in port_nets:
                    target = port_nets[net]
                else:
                    target = layout_name(instance, net)
                    if target not in created:
                        lines.append(f'net {target}')
                        created.add(target)
                lines.append(f'connect {full} {pin} {target}')
        lines.append(f'# {instance}: {len(new_cells) - len(dead)} cells, {len(kept)} kept, {len(dead)} dead')

    with open(args.patch, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
