#!/usr/bin/env python3
# ==========================================================================
# mask_changes.py
# Layer-by-layer XOR of two GDS layouts
# ==========================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

NAME = 'mask_changes'
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
LAYER_MAP = os.path.join(FLOW_HOME, 'platforms', 'asap7', 'KLayout', 'asap7.lyt')
MASK = re.compile(r'^[MV]\d+$')


class MaskError(Exception):
    pass


# --------------------------------------------------------------------------
# Layer map
# --------------------------------------------------------------------------

def read_layer_map(path):
    if not os.path.isfile(path):
        raise MaskError(f'{path}: no such layer map')
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f'{path}: no layer_map entries')
    return names


def mask_order(name):
    return (int(name[1:]), name[0] == 'V')


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise MaskError(f'{path}: no such file')
    if not os.access(path, os.R_OK):
        raise MaskError(f'{path}: not readable')
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f'{path}: {str(error).splitlines()[0]}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f'{path}: {len(tops)} top cells, expected one')
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# Placed shapes per layer
def shape_counts(layout):
    placements = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = Counter()
    for index, count in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += count * cell.shapes(layer).size()
    return counts


def labels_of(layout, index):
    if index is None:
        return Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in kdb.Texts(iterator).each())


class AreaSum(kdb.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# The XOR runs flat in tiles on several threads. Each tile adds the area
# inside its own box only, so shapes across a tile edge count once. The
# frame is the whole layout for every layer, since a layer that fits in
# one tile is otherwise processed untiled and has no tile box.
def xor_area(old, new, old_index, new_index, threads, tile):
    inputs = (('a', old, old_index), ('b', new, new_index))
    if all(index is None or layout.top_cell().bbox(index).empty() for name, layout, index in inputs):
        return 0.0
    processor = kdb.TilingProcessor()
    for name, layout, index in inputs:
        if index is None:
            processor.input(name, kdb.Region())
        else:
            processor.input(name, layout.top_cell().begin_shapes_rec(index))
    processor.dbu = old.dbu
    processor.frame = old.top_cell().dbbox() + new.top_cell().dbbox()
    processor.threads = threads
    processor.tile_size(tile, tile)
    area = AreaSum()
    processor.output('area', area)
    processor.queue('_output(area, (a ^ b).area(_tile.bbox))')
    processor.execute('mask xor')
    return area.total * old.dbu * old.dbu


# Polygons and labels
def compare_layer(old, new, old_index, new_index, counts, arguments):
    area = xor_area(old, new, old_index, new_index, arguments.threads, arguments.tile)
    old_labels = labels_of(old, old_index)
    new_labels = labels_of(new, new_index)
    labels = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
    return {'old': counts[0].get(old_index, 0) if old_index is not None else 0,
            'new': counts[1].get(new_index, 0) if new_index is not None else 0,
            'changed': area > 0 or labels > 0,
            'area': area, 'labels': labels}


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='XOR two GDS layouts layer by layer and count '
                                                 'the changed metal and via masks.')
    parser.add_argument('old', help='first GDS file')
    parser.add_argument('new', help='second GDS file')
    parser.add_argument('--report', help='report file')
    parser.add_argument('--layer-map', default=LAYER_MAP, help=f'KLayout technology file (default {LAYER_MAP})')
    parser.add_argument('--expect', help='comma-separated masks expected to change, such as M2,V2; '
                                         'an empty list expects none')
    parser.add_argument('--threads', type=int, default=4, help='threads of the XOR')
    parser.add_argument('--tile', type=float, default=25.0, help='XOR tile size in um')
    arguments = parser.parse_args()

    started = time.time()
    try:
        if kdb is None:
            raise MaskError('the klayout Python module is not installed')
        names = read_layer_map(arguments.layer_map)
        masks = {name for name in names.values() if MASK.match(name)}
        expected = None
        if arguments.expect is not None:
            expected = {name.strip() for name in arguments.expect.split(',') if name.strip()}
            unknown = sorted(expected - masks)
            if unknown:
                raise MaskError(f'--expect names {", ".join(unknown)}, not masks of {arguments.layer_map}')
        old = read_layout(arguments.old)
        new = read_layout(arguments.new)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise MaskError(f'database units differ: {old.dbu} um and {new.dbu} um')
        loaded = time.time()

        counts = (shape_counts(old), shape_counts(new))
        old_keys = layer_keys(old)
        new_keys = layer_keys(new)
        keys = sorted(set(old_keys) | set(new_keys))
        results = {key: compare_layer(old, new, old_keys.get(key), new_keys.get(key), counts, arguments)
                   for key in keys}
    except (MaskError, OSError, RuntimeError) as error:
        print(f'FAIL  {NAME}: {" ".join(str(error).split())}')
        return 2
    finished = time.time()

    # Layer table
    lines = [f'old  {os.path.abspath(arguments.old)} (top {old.top_cell().name})',
             f'new  {os.path.abspath(arguments.new)} (top {new.top_cell().name})',
             f'time {loaded - started:.1f} s read, {finished - loaded:.1f} s compare, '
             f'{arguments.threads} threads, {arguments.tile:g} um tiles',
             '',
             f'{"layer":<10} {"gds":<8} {"old":>9} {"new":>9}  {"state":<8} {"xor um2":>12}']
    for key in keys:
        result = results[key]
        name = names.get(key, f'{key[0]}/{key[1]}')
        state = 'changed' if result['changed'] else 'same'
        labels = f'  {result["labels"]} labels differ' if result['labels'] else ''
        gds = f'{key[0]}/{key[1]}'
        lines.append(f'{name:<10} {gds:<8} {result["old"]:>9} {result["new"]:>9}  '
                     f'{state:<8} {result["area"]:>12.6f}{labels}')

    # Changed masks
    changed = sorted({names[key] for key in keys if key in names and names[key] in masks
                      and results[key]['changed']}, key=mask_order)
    others = [names.get(key, f'{key[0]}/{key[1]}') for key in keys
              if results[key]['changed'] and names.get(key) not in masks]
    lines.append('')
    lines.append(f'masks changed: {len(changed)} ({" ".join(changed) or "none"})')
    lines.append(f'other layers changed: {len(others)} ({" ".join(others) or "none"})')

    status = 0
    summary = f'{len(changed)} masks changed'
    verdict = f'{NAME}: {summary}'
    if expected is not None:
        mismatches = ([f'  changed, not expected: {name}' for name in changed if name not in expected] +
                      [f'  expected, not changed: {name}' for name in sorted(expected, key=mask_order)
                       if name not in changed])
        lines.extend(mismatches)
        if mismatches:
            status = 1
            verdict = f'FAIL  {NAME}: {summary}, {len(mismatches)} differ from --expect {arguments.expect}'
        else:
            verdict = f'PASS  {NAME}: {summary}, as expected'
    lines.append(verdict)

    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if arguments.report:
        try:
            with open(arguments.report, 'w') as handle:
                handle.write(text)
        except OSError as error:
            print(f'FAIL  {NAME}: {error}')
            return 2
        print(f'report {arguments.report}')
    return status


if __name__ == '__main__':
    sys.exit(main())
