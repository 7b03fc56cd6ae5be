#!/usr/bin/env python3
# ==========================================================================
# net_changes.py
# Nets whose wiring differs between two databases
# ==========================================================================

import argparse
import os
import subprocess
import sys
import time
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

NAME = 'net_changes'
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DUMP_SCRIPT = os.path.join(ROOT, 'scripts', 'net_wires.tcl')
SUPPLY_TYPES = ('POWER', 'GROUND')


class CompareError(Exception):
    pass


# --------------------------------------------------------------------------
# Dumps
# --------------------------------------------------------------------------

def dump_name(path, index):
    base = os.path.basename(path)
    parent = os.path.basename(os.path.dirname(os.path.abspath(path)))
    return f'{index}_{parent}_{os.path.splitext(base)[0]}.wires'


# One session per database
def dump_databases(inputs, work, openroad):
    for path in inputs:
        if not os.path.isfile(path):
            raise CompareError(f'{path}: no such file')

    jobs = []
    for index, path in enumerate(inputs):
        if not path.endswith('.odb'):
            jobs.append((path, None, None))
            continue
        target = os.path.join(work, dump_name(path, index))
        environment = dict(os.environ, MAU_DB=os.path.abspath(path), MAU_WIRES=target)
        if os.path.exists(target):
            os.remove(target)
        with open(target + '.log', 'w') as log:
            try:
                process = subprocess.Popen([openroad, '-exit', '-no_init', '-threads', '1', DUMP_SCRIPT],
                                           env=environment, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                for job in jobs:
                    if job[1] is not None:
                        job[1].wait()
                raise CompareError(f'{openroad}: {error}')
        jobs.append((target, process, path))

    for target, process, path in jobs:
        if process is None:
            continue
        status = process.wait()
        if status != 0 or not os.path.isfile(target):
            for other in jobs:
                if other[1] is not None:
                    other[1].wait()
            raise CompareError(f'dump of {path} failed (exit {status}), see {target}.log')
    return [job[0] for job in jobs]


def read_dump(path):
    if not os.path.isfile(path):
        raise CompareError(f'{path}: no such file')
    header = {}
    layer_types = {}
    nets = {}
    vias = {}
    ended = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            try:
                if kind in ('rect', 'sbox'):
                    current[1].append(('rect', fields[1], *map(int, fields[2:6])))
                elif kind in ('via', 'svia'):
                    current[1].append(('via', fields[1], int(fields[2]), int(fields[3])))
                elif kind == 'net':
                    current = (fields[2], [])
                    if fields[1] in nets:
                        raise CompareError(f'{path}:{number}: net {fields[1]} appears twice')
                    nets[fields[1]] = current
                elif kind == 'viadef':
                    vias[fields[1]] = tuple(fields[2:])
                elif kind == 'layer':
                    layer_types[fields[1]] = fields[2]
                elif kind in ('database', 'block', 'dbu'):
                    header[kind] = fields[1]
                elif kind == 'end':
                    ended = (int(fields[1]), int(fields[2]))
                else:
                    raise CompareError(f'{path}:{number}: unknown line {kind!r}')
            except (IndexError, ValueError, TypeError):
                raise CompareError(f'{path}:{number}: cannot read {line.strip()!r}')

    # A dump without its end line was cut short.
    if ended is None:
        raise CompareError(f'{path}: no end line, the dump is incomplete')
    shapes = sum(len(net[1]) for net in nets.values())
    if ended != (len(nets), shapes):
        raise CompareError(f'{path}: {len(nets)} nets and {shapes} shapes read, '
                           f'the end line gives {ended[0]} and {ended[1]}')
    for key in ('database', 'block', 'dbu'):
        if key not in header:
            raise CompareError(f'{path}: no {key} line')
    used = {shape[1] for net in nets.values() for shape in net[1] if shape[0] == 'via'}
    missing = used - set(vias)
    if missing:
        raise CompareError(f'{path}: vias without boxes: {" ".join(sorted(missing))}')
    return {'header': header, 'layers': layer_types, 'nets': nets, 'vias': vias}


# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

# A via is keyed by its boxes, not its name, and counted on its cut layer.
def via_keys(dump):
    keys = {}
    for name, boxes in dump['vias'].items():
        cuts = sorted({box.split(',')[0] for box in boxes
                       if dump['layers'].get(box.split(',')[0]) == 'CUT'})
        keys[name] = (boxes, '+'.join(cuts) or 'via')
    return keys


def canonical(shapes, keys):
    found = []
    for shape in shapes:
        if shape[0] == 'via':
            boxes, cut = keys[shape[1]]
            found.append(('via', cut, boxes, shape[2], shape[3]))
        else:
            found.append(shape)
    return found


def layer_of(shape):
    return shape[1]


# Merged metal by layer
def metal(shapes, dump):
    regions = {}
    for shape in shapes:
        if shape[0] == 'via':
            for box in dump['vias'][shape[1]]:
                layer, x0, y0, x1, y1 = box.split(',')
                regions.setdefault(layer, kdb.Region()).insert(
                    kdb.Box(int(x0) + shape[2], int(y0) + shape[3], int(x1) + shape[2], int(y1) + shape[3]))
        else:
            regions.setdefault(shape[1], kdb.Region()).insert(kdb.Box(*shape[2:6]))
    return regions


# Shapes that differ while the merged metal is equal are wires split at
# other points or patches laid over them. Such nets are still listed, marked
# as the same metal.
def same_metal(before, after, old, new):
    old_metal = metal(before, old)
    new_metal = metal(after, new)
    empty = kdb.Region()
    return all((old_metal.get(layer, empty) ^ new_metal.get(layer, empty)).is_empty()
               for layer in set(old_metal) | set(new_metal))


def compare(old, new):
    if old['header']['dbu'] != new['header']['dbu']:
        raise CompareError(f'database units differ: {old["header"]["dbu"]} and {new["header"]["dbu"]}')
    old_keys = via_keys(old)
    new_keys = via_keys(new)

    changed = []
    only_old = []
    only_new = []
    resegmented = []
    signal_nets = 0
    signal_layers = {}
    supplies = {}
    for name in sorted(set(old['nets']) | set(new['nets'])):
        before = old['nets'].get(name)
        after = new['nets'].get(name)
        old_list = canonical(before[1], old_keys) if before else []
        new_list = canonical(after[1], new_keys) if after else []
        if (after or before)[0] in SUPPLY_TYPES:
            supplies[name] = (old_list, new_list)
            continue

        old_shapes = set(old_list)
        new_shapes = set(new_list)
        signal_nets += 1
        if before is None:
            only_new.append(name)
        elif after is None:
            only_old.append(name)
        elif old_shapes == new_shapes:
            continue
        elif same_metal(before[1], after[1], old, new):
            resegmented.append(name)
        changed.append(name)
        for shape in old_shapes - new_shapes:
            signal_layers.setdefault(layer_of(shape), Counter())['removed'] += 1
        for shape in new_shapes - old_shapes:
            signal_layers.setdefault(layer_of(shape), Counter())['added'] += 1

    return {'changed': changed, 'only_old': only_old, 'only_new': only_new, 'resegmented': resegmented,
            'signal_nets': signal_nets, 'signal_layers': signal_layers, 'supplies': supplies}


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def layer_order(name):
    head = name.split('+')[0]
    if len(head) > 1 and head[0] in 'MV' and head[1:].isdigit():
        return (int(head[1:]), head[0] == 'V', name)
    return (99, True, name)


def supply_lines(supplies):
    lines = [f'{"net":<8} {"layer":<6} {"old":>8} {"new":>8} {"diff":>7} {"added":>7} {"removed":>8}']
    for name, (old_list, new_list) in sorted(supplies.items()):
        old_count = Counter(layer_of(shape) for shape in old_list)
        new_count = Counter(layer_of(shape) for shape in new_list)
        added = Counter(layer_of(shape) for shape in set(new_list) - set(old_list))
        removed = Counter(layer_of(shape) for shape in set(old_list) - set(new_list))
        for layer in sorted(set(old_count) | set(new_count), key=layer_order):
            difference = new_count[layer] - old_count[layer]
            lines.append(f'{name:<8} {layer:<6} {old_count[layer]:>8} {new_count[layer]:>8} '
                         f'{difference:>+7} {added[layer]:>7} {removed[layer]:>8}')
    return lines


def supplies_changed(supplies):
    return [name for name, (old_list, new_list) in sorted(supplies.items()) if set(old_list) != set(new_list)]


def read_expected(path):
    if not os.path.exists(path):
        raise CompareError(f'{path}: no such file')
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith('#')}


def main():
    parser = argparse.ArgumentParser(description='List the signal nets whose wire shapes, vias and '
                                                 'patches differ between two databases, and the '
                                                 'supply shapes by layer.')
    parser.add_argument('old', help='first database (.odb) or a dump of net_wires.tcl')
    parser.add_argument('new', help='second database (.odb) or a dump of net_wires.tcl')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'net_changes'),
                        help='folder of the dumps and the report')
    parser.add_argument('--report', help='report file (default WORK/net_changes.rpt)')
    parser.add_argument('--expect-file', help='nets expected to change, one a line; '
                                              'any other difference fails')
    parser.add_argument('--openroad', default='openroad', help='OpenROAD executable')
    arguments = parser.parse_args()

    report_path = arguments.report or os.path.join(arguments.work, 'net_changes.rpt')
    started = time.time()
    try:
        if kdb is None:
            raise CompareError('the klayout Python module is not installed')
        expected = read_expected(arguments.expect_file) if arguments.expect_file else None
        os.makedirs(arguments.work, exist_ok=True)
        dumps = dump_databases([arguments.old, arguments.new], arguments.work, arguments.openroad)
        dumped = time.time()
        old = read_dump(dumps[0])
        new = read_dump(dumps[1])
        result = compare(old, new)
    except (CompareError, OSError) as error:
        print(f'FAIL  {NAME}: {error}')
        return 2
    finished = time.time()

    changed = result['changed']
    lines = [f'old  {old["header"]["database"]} ({old["header"]["block"]}, {len(old["nets"])} nets)',
             f'new  {new["header"]["database"]} ({new["header"]["block"]}, {len(new["nets"])} nets)',
             f'time {dumped - started:.1f} s dump, {finished - dumped:.1f} s compare',
             '',
             f'changed signal nets: {len(changed)} of {result["signal_nets"]} '
             f'({len(result["only_old"])} only in old, {len(result["only_new"])} only in new)',
             f'same metal, other shapes: {len(result["resegmented"])}',
             f'changed metal: {len(changed) - len(result["resegmented"])}',
             f'supply nets changed: {" ".join(supplies_changed(result["supplies"])) or "none"}',
             '']

    # Signal shapes by layer
    lines.append('signal shapes, vias on their cut layer')
    lines.append(f'{"layer":<6} {"added":>8} {"removed":>8}')
    for layer in sorted(result['signal_layers'], key=layer_order):
        counts = result['signal_layers'][layer]
        lines.append(f'{layer:<6} {counts["added"]:>8} {counts["removed"]:>8}')
    lines.append('')

    # Supply nets
    lines.append('supply shapes, vias on their cut layer')
    lines.extend(supply_lines(result['supplies']))
    lines.append('')

    # Changed nets
    lines.append('changed nets:')
    only_old = set(result['only_old'])
    only_new = set(result['only_new'])
    resegmented = set(result['resegmented'])
    for name in changed:
        note = ('  (only in old)' if name in only_old else '  (only in new)' if name in only_new
                else '  (same metal)' if name in resegmented else '')
        lines.append(f'  {name}{note}')

    status = 0
    summary = (f'{len(changed)} signal nets changed, '
               f'{len(changed) - len(resegmented)} of them in metal')
    verdict = f'{NAME}: {summary}'
    mismatches = []
    if expected is not None:
        unexpected = sorted(set(changed) - expected)
        unchanged = sorted(expected - set(changed))
        mismatches = ([f'  changed, not expected: {name}' for name in unexpected] +
                      [f'  expected, not changed: {name}' for name in unchanged])
        if mismatches:
            status = 1
            verdict = (f'FAIL  {NAME}: {summary}; {len(unexpected)} not expected, '
                       f'{len(unchanged)} expected nets unchanged')
        else:
            verdict = f'PASS  {NAME}: {summary}, as expected in {arguments.expect_file}'
    if mismatches:
        lines.extend([''] + mismatches)
    lines.extend(['', verdict])

    try:
        with open(report_path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    except OSError as error:
        print(f'FAIL  {NAME}: {error}')
        return 2

    # Console summary
    for line in lines[:lines.index('changed nets:')]:
        print(line)
    shown = ' '.join(changed[:20])
    print(f'changed nets: {len(changed)}' + (f', first {min(20, len(changed))}: {shown}' if changed else ''))
    for line in mismatches[:40]:
        print(line)
    if len(mismatches) > 40:
        print(f'  ... {len(mismatches) - 40} more in the report')
    print(f'report {report_path}')
    print(verdict)
    return status


if __name__ == '__main__':
    sys.exit(main())
