#!/usr/bin/env python3
# ==========================================================================
# slack_changes.py
# Endpoint slack changes between two layouts, by path
# ==========================================================================

import argparse
import os
import re
import sys
from collections import namedtuple

NAME = 'slack_changes'
CHECKS = ('setup', 'hold')
CORNERS = {'setup': 'SS', 'hold': 'FF'}
COLUMNS = ['check', 'endpoint', 'slack', 'role', 'startpoint', 'data_nets', 'clock_nets']
THROUGH = 'through changed net'
NEIGHBOUR = 'through a neighbour of a changed net'
UNTOUCHED = 'untouched path changed'
KINDS = (THROUGH, NEIGHBOUR, UNTOUCHED)
KIND_WIDTH = max(len(kind) for kind in KINDS)

Row = namedtuple('Row', 'slack role start nets')
Change = namedtuple('Change', 'mode check endpoint old new delta kind hits')


class CompareError(Exception):
    pass


# OpenDB keeps the escapes of a name, such as g_bank\[0\], and the timer
# prints it without them, so both sides drop every backslash escape.
def net_name(name):
    return re.sub(r'\\(.)', r'\1', name)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_dump(path):
    if not os.path.isfile(path):
        raise CompareError(f'{path}: no such file')
    header = {'reference': {}}
    rows = {}
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            where = f'{path}:{number}'
            if fields[0].startswith('#'):
                key = fields[0][1:]
                if key == 'reference' and len(fields) == 3:
                    header['reference'][fields[1]] = fields[2]
                elif key in ('database', 'spef', 'mode') and len(fields) == 2:
                    header[key] = fields[1]
                elif key == 'worst' and len(fields) == 3:
                    header[key] = (parse_slack(fields[1], where), parse_slack(fields[2], where))
                elif key == 'scenes':
                    header[key] = fields[1:]
                elif key in ('endpoints', 'end') and len(fields) == 2 and fields[1].isdigit():
                    header[key] = int(fields[1])
                else:
                    raise CompareError(f'{where}: cannot read {line.strip()!r}')
                continue
            if columns is None:
                if fields != COLUMNS:
                    raise CompareError(f'{where}: columns {fields} are not {COLUMNS}')
                columns = fields
                continue
            if 'end' in header:
                raise CompareError(f'{where}: row after the end line')
            if len(fields) != len(COLUMNS) or fields[0] not in CHECKS:
                raise CompareError(f'{where}: cannot read {line.strip()!r}')
            check, endpoint, slack, role, start, data_nets, clock_nets = fields
            key = (check, endpoint)
            if key in rows:
                raise CompareError(f'{where}: {check} of {endpoint} appears twice')
            nets = frozenset(net_name(net) for group in (data_nets, clock_nets) if group != '-'
                             for net in group.split(' '))
            rows[key] = Row(None if slack == 'none' else parse_slack(slack, where), role, start, nets)

    # A dump without its end line was cut short.
    if 'end' not in header:
        raise CompareError(f'{path}: no end line, the dump is incomplete')
    for key in ('database', 'mode', 'worst', 'endpoints'):
        if key not in header:
            raise CompareError(f'{path}: no {key} line')
    ended = header['end']
    if ended != len(rows) or len(rows) != len(CHECKS) * header['endpoints']:
        raise CompareError(f'{path}: {len(rows)} rows read, the end line gives {ended} '
                           f'and {header["endpoints"]} endpoints need {len(CHECKS) * header["endpoints"]}')
    return {'path': path, 'header': header, 'rows': rows}


def parse_slack(text, where):
    try:
        return float(text)
    except ValueError:
        raise CompareError(f'{where}: {text!r} is not a slack')


def read_changed(path):
    if not os.path.isfile(path):
        raise CompareError(f'{path}: no such file')
    with open(path) as handle:
        return {net_name(line.strip()) for line in handle if line.strip() and not line.startswith('#')}


# --------------------------------------------------------------------------
# Coupling
# --------------------------------------------------------------------------

# A coupling capacitor names its two nodes as net:index, instance:pin or a
# bare port, with or without the name map, so the nodes are kept as written
# and resolved to their nets once the whole file, with the connections of
# every net, has been read.
def read_couplings(path):
    if not os.path.isfile(path):
        raise CompareError(f'{path}: no such file')
    names = {}
    nets = []
    pins = {}
    pairs = set()
    net = None
    section = None
    delimiter = ':'
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if section == '*CAP' and len(fields) == 4:
                try:
                    value = float(fields[3])
                except ValueError:
                    raise CompareError(f'{path}:{number}: cannot read {line.strip()!r}')
                # Couplings of zero are written for wires in range of each
                # other that share no capacitance; they tie no nets together.
                if value > 0:
                    first, second = sys.intern(fields[1]), sys.intern(fields[2])
                    pairs.add((first, second) if first < second else (second, first))
            elif section == 'map' and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1]
            elif head == '*D_NET':
                if len(fields) != 3:
                    raise CompareError(f'{path}:{number}: cannot read {line.strip()!r}')
                net = fields[1]
                nets.append(net)
                section = None
            elif head in ('*CONN', '*CAP', '*RES', '*INDUC'):
                section = head if net else None
            elif head == '*END':
                net = None
                section = None
            elif section == '*CONN' and head in ('*I', '*P'):
                pins[fields[1]] = net
            elif head == '*NAME_MAP':
                section = 'map'
            elif head == '*DELIMITER' and len(fields) == 2:
                delimiter = fields[1]

    if not nets:
        raise CompareError(f'{path}: no nets read')
    if not pairs:
        raise CompareError(f'{path}: no coupling capacitors read')

    def full(token):
        if token.startswith('*'):
            index, colon, rest = token.partition(delimiter)
            if index not in names:
                raise CompareError(f'{path}: {index} is not in the name map')
            token = names[index] + colon + rest
        return net_name(token) if '\\' in token else token

    nets = {full(net) for net in nets}
    pins = {full(pin): full(owner) for pin, owner in pins.items()}
    owners = {}

    def owner(node):
        if node not in owners:
            name = full(node)
            if name in pins:
                owners[node] = pins[name]
            elif name in nets:
                owners[node] = name
            elif name.rpartition(delimiter)[0] in nets:
                owners[node] = name.rpartition(delimiter)[0]
            else:
                raise CompareError(f'{path}: coupling node {name} belongs to no net')
        return owners[node]

    coupled = set()
    for first, second in pairs:
        first, second = owner(first), owner(second)
        if first != second:
            coupled.add((first, second))
    return nets, coupled


def neighbours(couplings, changed):
    beside = {}
    for coupled in couplings:
        for first, second in coupled:
            for net, other in ((first, second), (second, first)):
                if other in changed and net not in changed:
                    beside.setdefault(net, set()).add(other)
    return beside


def spef_path(dumps, chosen, side):
    if chosen:
        return chosen
    found = set()
    for dump in dumps.values():
        header = dump['header']
        found.add(header.get('spef') or os.path.splitext(header['database'])[0] + '.spef')
    if len(found) != 1:
        raise CompareError(f'{side} dumps name different parasitics: {" ".join(sorted(found))}')
    return found.pop()


def by_mode(paths, side):
    dumps = {}
    for path in paths:
        dump = read_dump(path)
        mode = dump['header']['mode']
        if mode in dumps:
            raise CompareError(f'{side}: two dumps of mode {mode}: {dumps[mode]["path"]} and {path}')
        dumps[mode] = dump
    return dumps


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

# An endpoint timed on one side only counts as changed by any amount.
def compare(mode, old, new, changed, beside, tolerance):
    changes = []
    compared = {check: 0 for check in CHECKS}
    for key in sorted(set(old['rows']) | set(new['rows'])):
        check, endpoint = key
        before = old['rows'].get(key)
        after = new['rows'].get(key)
        old_slack = before.slack if before else None
        new_slack = after.slack if after else None
        if old_slack is None and new_slack is None:
            continue
        compared[check] += 1
        if old_slack is None or new_slack is None:
            delta = None
        else:
            delta = new_slack - old_slack
            if abs(delta) <= tolerance + 1e-9:
                continue
        nets = (before.nets if before else frozenset()) | (after.nets if after else frozenset())
        hits = sorted(nets & changed)
        kind = THROUGH
        if not hits:
            hits = sorted(net for net in nets if net in beside)
            kind = NEIGHBOUR if hits else UNTOUCHED
        changes.append(Change(mode, check, endpoint, before, after, delta, kind, hits))
    return changes, compared


def worst(rows, check):
    timed = [(row.slack, endpoint, row) for (kind, endpoint), row in rows.items()
             if kind == check and row.slack is not None]
    return min(timed, key=lambda item: (item[0], item[1])) if timed else None


def path_text(endpoint, row):
    return f'{row.start} -> {endpoint}' if row else endpoint


def slack_text(value):
    return 'none' if value is None else f'{value:.2f}'


def delta_text(change):
    return 'timed one side' if change.delta is None else f'{change.delta:+.2f}'


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def worst_lines(olds, news, modes, changes):
    kinds = {(change.mode, change.check, change.endpoint): change.kind for change in changes}
    lines = [f'{"worst slack (ps)":<22} {"old":>8} {"new":>8} {"diff":>8}  new worst path']
    taken = []
    for check in CHECKS:
        overall = []
        for mode in modes:
            before = worst(olds[mode]['rows'], check)
            after = worst(news[mode]['rows'], check)
            overall.append((mode, before, after))
            lines.append(worst_line(f'{mode} {check} {CORNERS[check]}', before, after))
            if before and after and after[0] < before[0]:
                kind = kinds.get((mode, check, after[1]), 'slack within tolerance')
                taken.append(f'  {mode} {check} {CORNERS[check]}: {before[0]:.2f} -> {after[0]:.2f} ps, '
                             f'taken by {path_text(after[1], after[2])} ({kind})')
        before = min((item[1] for item in overall if item[1]), default=None)
        after = min((item[2] for item in overall if item[2]), default=None)
        lines.append(worst_line(f'all {check} {CORNERS[check]}', before, after))
    return lines, taken


def worst_line(label, before, after):
    old = before[0] if before else None
    new = after[0] if after else None
    difference = f'{new - old:+8.2f}' if old is not None and new is not None else f'{"-":>8}'
    where = path_text(after[1], after[2]) if after else '-'
    return f'{label:<22} {slack_text(old):>8} {slack_text(new):>8} {difference}  {where}'


def count_lines(changes, compared, modes):
    widths = [len(kind) for kind in KINDS]
    lines = [f'{"mode":<6} {"check":<6} {"timed":>7} {"changed":>8} '
             + ' '.join(f'{kind:>{width}}' for kind, width in zip(KINDS, widths))]
    totals = [0] * (2 + len(KINDS))
    for mode in modes:
        for check in CHECKS:
            group = [change for change in changes if change.mode == mode and change.check == check]
            counts = [compared[mode][check], len(group)]
            counts.extend(sum(change.kind == kind for change in group) for kind in KINDS)
            totals = [total + count for total, count in zip(totals, counts)]
            lines.append(f'{mode:<6} {check:<6} ' + count_text(counts, widths))
    lines.append(f'{"all":<13} ' + count_text(totals, widths))
    return lines


def count_text(counts, widths):
    return (f'{counts[0]:>7} {counts[1]:>8} '
            + ' '.join(f'{count:>{width}}' for count, width in zip(counts[2:], widths)))


def change_line(change):
    row = change.new or change.old
    return (f'  {change.mode:<6} {change.check:<6} {slack_text(change.old and change.old.slack):>9} '
            f'{slack_text(change.new and change.new.slack):>9} {delta_text(change):>14}  '
            f'{change.kind:<{KIND_WIDTH}} {path_text(change.endpoint, row)}')


def hits_text(hits, shown=8):
    more = f' and {len(hits) - shown} more' if len(hits) > shown else ''
    return ' '.join(hits[:shown]) + more


def change_header():
    return f'  {"mode":<6} {"check":<6} {"old":>9} {"new":>9} {"diff":>14}  {"class":<{KIND_WIDTH}} path'


def lost_lines(changes, top):
    lines = []
    for check in CHECKS:
        lost = sorted((change for change in changes if change.check == check),
                      key=lambda change: (change.delta is not None, change.delta or 0, change.endpoint))
        lost = [change for change in lost if change.delta is None or change.delta < 0][:top]
        if not lost:
            lines.extend([f'{check} {CORNERS[check]}: no endpoint lost slack', ''])
            continue
        lines.append(f'{check} {CORNERS[check]}: the {len(lost)} endpoints that lost most')
        lines.append(change_header())
        lines.extend(change_line(change) for change in lost)
        lines.append('')
    return lines


def reference_lines(olds, news, modes):
    lines = []
    for mode in modes:
        before = olds[mode]['header']['reference']
        after = news[mode]['header']['reference']
        for clock in sorted(set(before) | set(after)):
            if before.get(clock) != after.get(clock):
                lines.append(f'  {mode} {clock}: {before.get(clock, "none")} -> {after.get(clock, "none")}')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Compare the endpoint slacks of two layouts, dumped '
                                                 'by slack_changes.tcl, and class each change by '
                                                 'whether its worst path passes a changed net.')
    parser.add_argument('--old', nargs='+', required=True, help='dumps of the old layout, one a mode')
    parser.add_argument('--new', nargs='+', required=True, help='dumps of the new layout, one a mode')
    parser.add_argument('--changed', required=True,
                        help='changed nets, one a line, as OpenDB or the timer names them')
    parser.add_argument('--tolerance', type=float, default=0.05,
                        help='slack difference in ps taken as no change (default 0.05)')
    parser.add_argument('--top', type=int, default=20, help='endpoints listed for each check (default 20)')
    parser.add_argument('--report', help='report file with every changed endpoint')
    arguments = parser.parse_args()

    try:
        if arguments.tolerance < 0:
            raise CompareError(f'tolerance {arguments.tolerance} is negative')
        changed = read_changed(arguments.changed)
        olds = by_mode(arguments.old, 'old')
        news = by_mode(arguments.new, 'new')
        if set(olds) != set(news):
            raise CompareError(f'modes differ: old {" ".join(sorted(olds))}, new {" ".join(sorted(news))}')
        modes = sorted(olds)
        changes = []
        compared = {}
        for mode in modes:
            found, compared[mode] = compare(mode, olds[mode], news[mode], changed, arguments.tolerance)
            changes.extend(found)
    except (CompareError, OSError) as error:
        print(f'FAIL  {NAME}: {error}')
        return 2

    on_paths = {net for dumps in (olds, news) for dump in dumps.values()
                for row in dump['rows'].values() for net in row.nets} & changed
    worst_table, taken = worst_lines(olds, news, modes, changes)
    untouched = [change for change in changes if change.kind == UNTOUCHED]
    untouched.sort(key=lambda change: (change.delta is not None, -abs(change.delta or 0), change.endpoint))

    lines = []
    for mode in modes:
        lines.append(f'old  {mode:<6} {olds[mode]["header"]["database"]}')
        lines.append(f'new  {mode:<6} {news[mode]["header"]["database"]}')
    lines.extend([f'changed nets: {len(changed)} in {arguments.changed}, '
                  f'{len(on_paths)} of them on a worst path',
                  f'tolerance: {arguments.tolerance} ps; setup at the slow scene (SS), '
                  f'hold at the fast scene (FF)',
                  ''])
    lines.extend(worst_table)
    lines.append('')
    if taken:
        lines.append('margin lost:')
        lines.extend(taken)
        lines.append('')

    # Port budgets follow the register nearest the mean clock arrival, so a
    # new reference pin moves every port path without any net of it changing.
    moved = reference_lines(olds, news, modes)
    if moved:
        lines.append('reference pins of the port budgets moved:')
        lines.extend(moved)
        lines.append('')

    lines.append(f'endpoints whose slack changed by more than {arguments.tolerance} ps')
    lines.extend(count_lines(changes, compared, modes))
    lines.append('')
    lines.extend(lost_lines(changes, arguments.top))
    lines.append(f'{UNTOUCHED}: {len(untouched)}' + (f', largest {min(arguments.top, len(untouched))}'
                                                      if untouched else ''))
    if untouched:
        lines.append(change_header())
        lines.extend(change_line(change) for change in untouched[:arguments.top])
    lines.append('')

    if untouched:
        status = 1
        verdict = (f'FAIL  {NAME}: {len(untouched)} of {len(changes)} changed endpoint checks have '
                   f'no changed net on their old or new worst path')
    elif changes:
        status = 0
        verdict = (f'PASS  {NAME}: each of the {len(changes)} changed endpoint checks passes a '
                   f'changed net')
    else:
        status = 0
        verdict = f'PASS  {NAME}: no endpoint slack changed by more than {arguments.tolerance} ps'

    if arguments.report:
        detail = ['', 'every changed endpoint check', change_header()]
        detail.extend(change_line(change) for change in changes)
        detail.extend(['', 'changed nets on the old or new worst path'])
        detail.extend(f'  {change.mode} {change.check} {change.endpoint}: {hits_text(change.hits)}'
                      for change in changes if change.hits)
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
