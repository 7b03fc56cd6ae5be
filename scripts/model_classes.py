#!/usr/bin/env python3
# ==========================================================================
# model_classes.py
# Differing model arcs by changed nets and neighbours
# ==========================================================================

import argparse
import os
import sys
from collections import namedtuple

import spef_coupling
from spef_coupling import SpefError, net_name

NAME = 'model_classes'
COLUMNS = ['pin', 'related_pin', 'type', 'sense', 'when', 'mode', 'difference', 'class', 'result', 'nets']
HEADER_KEYS = ('arcs', 'database', 'spef', 'changed', 'corner')
THROUGH = 'through changed net'
NEIGHBOUR = 'through a neighbour of a changed net'
UNTOUCHED = 'untouched path changed'
UNCHECKED = 'no path or not a timing arc'
KINDS = (THROUGH, NEIGHBOUR, UNTOUCHED, UNCHECKED)

Arc = namedtuple('Arc', 'pin related type sense when mode difference verdict result nets')


class ClassError(Exception):
    pass


# --------------------------------------------------------------------------
# Path nets of model_paths.tcl
# --------------------------------------------------------------------------

def read_arcs(path):
    if not os.path.isfile(path):
        raise ClassError(f'{path}: no such file')
    header = {}
    arcs = []
    columns = None
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            where = f'{path}:{number}'
            if ended is not None:
                raise ClassError(f'{where}: line after the end line')
            # Header and end lines
            if fields[0].startswith('#'):
                key = fields[0][1:]
                if key in HEADER_KEYS and len(fields) == 2 and key not in header:
                    header[key] = fields[1]
                elif key == 'end' and len(fields) == 2 and fields[1].isdigit():
                    ended = int(fields[1])
                else:
                    raise ClassError(f'{where}: cannot read {line.strip()!r}')
                continue
            if columns is None:
                if fields != COLUMNS:
                    raise ClassError(f'{where}: columns {fields} are not {COLUMNS}')
                columns = fields
                continue
            if len(fields) != len(COLUMNS) or fields[7] not in ('through', 'none', 'unchecked'):
                raise ClassError(f'{where}: cannot read {line.strip()!r}')
            nets = frozenset(net_name(net) for net in fields[9].split(' ') if net)
            arcs.append(Arc(*fields[:9], nets))

    if ended is None:
        raise ClassError(f'{path}: no end line, the file is incomplete')
    for key in HEADER_KEYS:
        if key not in header:
            raise ClassError(f'{path}: no {key} line')
    if ended != len(arcs):
        raise ClassError(f'{path}: {len(arcs)} arcs read, the end line gives {ended}')
    return header, arcs


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

# The changed nets that model_paths.tcl found on a path must be those this
# script reads, or the two name the nets differently.
def classify(arcs, changed, beside):
    classes = []
    for arc in arcs:
        hits = sorted(arc.nets & changed)
        if arc.verdict == 'through' and not hits:
            raise ClassError(f'{arc.pin} {arc.type}: {arc.result}, but no net of its paths is in the '
                             f'changed nets read here')
        if arc.verdict == 'none' and hits:
            raise ClassError(f'{arc.pin} {arc.type}: no changed net by model_paths.tcl, but its paths '
                             f'pass {" ".join(hits[:4])}')
        if arc.verdict == 'through':
            classes.append((arc, THROUGH, hits))
        elif arc.verdict == 'unchecked':
            classes.append((arc, UNCHECKED, []))
        else:
            near = sorted(arc.nets & set(beside))
            classes.append((arc, NEIGHBOUR if near else UNTOUCHED, near))
    return classes


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def arc_line(arc, kind):
    related = arc.related or '-'
    return f'  {arc.pin:<16} {related:<8} {arc.type:<20} {arc.difference:>14}  {kind:<36}  {arc.result}'


def arc_header():
    return f'  {"pin":<16} {"related":<8} {"type":<20} {"max diff":>14}  {"class":<36}  result of model_paths'


def main():
    parser = argparse.ArgumentParser(description='Class the differing arcs of a timing model by whether '
                                                 'their paths, written by model_paths.tcl with '
                                                 'MAU_PATH_NETS, pass a changed net or a neighbour of '
                                                 'one whose coupling to changed nets differs.')
    parser.add_argument('nets', help='nets of the paths of each arc, from model_paths.tcl')
    parser.add_argument('--old-spef', required=True, help='parasitics of the old layout')
    parser.add_argument('--new-spef', help='parasitics of the new layout (default: the one model_paths.tcl read)')
    parser.add_argument('--changed', help='changed nets, one a line (default: those model_paths.tcl read)')
    parser.add_argument('--coupling-tolerance', type=float, default=0.0,
                        help='fF; a net coupled to changed nets counts as their neighbour only if its '
                             'total coupling capacitance to them differs between the old and the new '
                             'parasitics by more than this (default 0, any difference)')
    parser.add_argument('--report', help='report file with every arc')
    arguments = parser.parse_args()

    try:
        if arguments.coupling_tolerance < 0:
            raise ClassError(f'coupling tolerance {arguments.coupling_tolerance} is negative')
        header, arcs = read_arcs(arguments.nets)
        spefs = [arguments.old_spef, arguments.new_spef or header['spef']]
        changed_path = arguments.changed or header['changed']
        changed = spef_coupling.read_nets(changed_path)
        parasitics = spef_coupling.read_pair(*spefs, changed)
        coupled = spef_coupling.neighbours(*parasitics)
        beside = spef_coupling.qualifying(coupled, arguments.coupling_tolerance)
        path_nets = set().union(*(arc.nets for arc in arcs))
        missing = sorted(path_nets - parasitics[1].nets)
        if missing:
            raise ClassError(f'{len(missing)} nets of the paths are not in {spefs[1]}, such as '
                             f'{" ".join(missing[:4])}')
        classes = classify(arcs, changed, beside)
    except (ClassError, SpefError, OSError) as error:
        print(f'FAIL  {NAME}: {error}')
        return 2

    # Summary
    largest = spef_coupling.largest(coupled)
    counts = {kind: sum(item[1] == kind for item in classes) for kind in KINDS}
    failed = [item for item in classes if item[1] in (UNTOUCHED, UNCHECKED)]
    near = [item for item in classes if item[1] == NEIGHBOUR]

    lines = [f'arcs: {len(arcs)} in {header["arcs"]}, paths on {header["database"]} at {header["corner"]}',
             f'parasitics: old {spefs[0]}, new {spefs[1]}',
             f'changed nets: {len(changed)} in {changed_path}, {len(path_nets & changed)} of them on a path',
             f'nets coupled to changed nets: {len(coupled)}, {len(path_nets & set(coupled))} of them on a path',
             f'neighbours of changed nets, whose coupling to them differs by more than '
             f'{arguments.coupling_tolerance:g} fF: {len(beside)}, {len(path_nets & set(beside))} of them on a path',
             'largest coupling change: ' + (spef_coupling.neighbour_text(largest) if largest else 'none'),
             '',
             'differing arcs']
    width = max(len(kind) for kind in KINDS)
    lines.extend(f'  {kind:<{width}} {counts[kind]:>6}' for kind in KINDS)
    lines.append('')

    if near:
        arc, kind, nets = near[0]
        lines.extend([f'{NEIGHBOUR}: {len(near)}, largest', arc_header(), arc_line(arc, kind),
                      '  neighbours on its paths:'])
        lines.extend(spef_coupling.neighbour_lines(nets, coupled))
        lines.append('')

    lines.append(f'{UNTOUCHED}, {UNCHECKED}: {len(failed)}')
    if failed:
        lines.append(arc_header())
        for arc, kind, _ in failed:
            lines.append(arc_line(arc, kind))
            within = [net for net in arc.nets if net in coupled]
            if within:
                lines.append('  nets on its paths coupled to changed nets, within the coupling tolerance:')
                lines.extend(spef_coupling.neighbour_lines(within, coupled, 3))
    lines.append('')

    # Verdict
    if failed:
        status = 1
        verdict = (f'FAIL  {NAME}: {len(failed)} of {len(arcs)} differing arcs pass neither a changed net '
                   f'nor a neighbour of one ({counts[UNTOUCHED]} untouched, {counts[UNCHECKED]} unchecked; '
                   f'coupling tolerance {arguments.coupling_tolerance:g} fF)')
    elif arcs:
        status = 0
        verdict = (f'PASS  {NAME}: each of the {len(arcs)} differing arcs passes a changed net '
                   f'({counts[THROUGH]}) or a neighbour of one ({counts[NEIGHBOUR]})')
    else:
        status = 0
        verdict = f'PASS  {NAME}: {header["arcs"]} lists no differing arc'

    if arguments.report:
        detail = ['every differing arc', arc_header()]
        for arc, kind, nets in classes:
            detail.append(arc_line(arc, kind))
            if kind == NEIGHBOUR:
                detail.append('    neighbours: ' + ' '.join(nets))
        try:
            with open(arguments.report, 'w') as handle:
                handle.write('\n'.join(lines + detail + ['', verdict]) + '\n')
        except OSError as error:
            print(f'FAIL  {NAME}: {error}')
            return 2
        lines.append(f'report {arguments.report}')

    for line in lines:
        print(line)
    print(verdict)
    return status


if __name__ == '__main__':
    sys.exit(main())
