#!/usr/bin/env python3
# ==========================================================================
# slack_changes.py
# Endpoint slack changes between two layouts, by path
# ==========================================================================

import argparse
import os
import sys
from collections import namedtuple

import spef_coupling
from spef_coupling import SpefError, net_name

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


# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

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
        nets = row_nets(before, after)
        hits = sorted(nets & changed)
        kind = THROUGH
        if not hits:
            hits = sorted(net for net in nets if net in beside)
            kind = NEIGHBOUR if hits else UNTOUCHED
        changes.append(Change(mode, check, endpoint, before, after, delta, kind, hits))
    return changes, compared


def row_nets(before, after):
    return (before.nets if before else frozenset()) | (after.nets if after else frozenset())


def worst(rows, check):
    timed = [(row.slack, endpoint, row) for (kind, endpoint), row in rows.items()
             if kind == check and row.slack is not None]
    return min(timed, key=lambda item: (item[0], item[1])) if timed else None


def path_text(endpoint, row):
    return f'{row.start} -> {endpoint}' if row else endpoint


def largest_first(change):
    return change.delta is not None, -abs(change.delta or 0), change.endpoint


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
    widths = [len(kind) + 1 for kind in KINDS]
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
                                                 'whether its worst path passes a changed net or '
                                                 'a neighbour whose coupling to changed nets differs.')
    parser.add_argument('--old', nargs='+', required=True, help='dumps of the old layout, one a mode')
    parser.add_argument('--new', nargs='+', required=True, help='dumps of the new layout, one a mode')
    parser.add_argument('--changed', required=True,
                        help='changed nets, one a line, as OpenDB or the timer names them')
    parser.add_argument('--tolerance', type=float, default=0.05,
                        help='slack difference in ps taken as no change (default 0.05)')
    parser.add_argument('--top', type=int, default=20, help='endpoints listed for each check (default 20)')
    parser.add_argument('--report', help='report file with every changed endpoint')
    parser.add_argument('--old-spef', help='parasitics of the old layout (default: named by the old dumps)')
    parser.add_argument('--new-spef', help='parasitics of the new layout (default: named by the new dumps)')
    parser.add_argument('--coupling-tolerance', type=float, default=0.0,
                        help='fF; a net coupled to changed nets counts as their neighbour only if its '
                             'total coupling capacitance to them differs between the old and the new '
                             'parasitics by more than this (default 0, any difference)')
    arguments = parser.parse_args()

    try:
        for label, value in (('tolerance', arguments.tolerance),
                             ('coupling tolerance', arguments.coupling_tolerance)):
            if value < 0:
                raise CompareError(f'{label} {value} is negative')
        changed = spef_coupling.read_nets(arguments.changed)
        olds = by_mode(arguments.old, 'old')
        news = by_mode(arguments.new, 'new')
        if set(olds) != set(news):
            raise CompareError(f'modes differ: old {" ".join(sorted(olds))}, new {" ".join(sorted(news))}')
        modes = sorted(olds)
        spefs = [spef_path(olds, arguments.old_spef, 'old'), spef_path(news, arguments.new_spef, 'new')]
        parasitics = spef_coupling.read_pair(*spefs, changed)
        coupled = spef_coupling.neighbours(*parasitics)
        beside = spef_coupling.qualifying(coupled, arguments.coupling_tolerance)
        changes = []
        compared = {}
        for mode in modes:
            found, compared[mode] = compare(mode, olds[mode], news[mode], changed, beside,
                                            arguments.tolerance)
            changes.extend(found)
    except (CompareError, SpefError, OSError) as error:
        print(f'FAIL  {NAME}: {error}')
        return 2

    path_nets = {net for dumps in (olds, news) for dump in dumps.values()
                 for row in dump['rows'].values() for net in row.nets}
    worst_table, taken = worst_lines(olds, news, modes, changes)
    untouched = sorted((change for change in changes if change.kind == UNTOUCHED), key=largest_first)
    beside_changes = sorted((change for change in changes if change.kind == NEIGHBOUR), key=largest_first)
    largest = spef_coupling.largest(coupled)

    lines = []
    for mode in modes:
        lines.append(f'old  {mode:<6} {olds[mode]["header"]["database"]}')
        lines.append(f'new  {mode:<6} {news[mode]["header"]["database"]}')
    lines.append(f'parasitics: old {spefs[0]}, new {spefs[1]}')
    lines.extend([f'changed nets: {len(changed)} in {arguments.changed}, '
                  f'{len(path_nets & changed)} of them on a worst path',
                  f'nets coupled to changed nets: {len(coupled)} '
                  f'(old {sum(neighbour.old > 0 for neighbour in coupled.values())}, '
                  f'new {sum(neighbour.new > 0 for neighbour in coupled.values())}), '
                  f'{len(path_nets & set(coupled))} of them on a worst path',
                  f'neighbours of changed nets, whose coupling to them differs by more than '
                  f'{arguments.coupling_tolerance:g} fF: {len(beside)}, '
                  f'{len(path_nets & set(beside))} of them on a worst path',
                  'largest coupling change: ' + (spef_coupling.neighbour_text(largest) if largest else 'none'),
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

    lines.append(f'{NEIGHBOUR}: {len(beside_changes)}' + (', largest' if beside_changes else ''))
    if beside_changes:
        lines.append(change_header())
        lines.append(change_line(beside_changes[0]))
        lines.append('  neighbours on its path:')
        lines.extend(spef_coupling.neighbour_lines(beside_changes[0].hits, beside))
    lines.append('')

    lines.append(f'{UNTOUCHED}: {len(untouched)}' + (f', largest {min(arguments.top, len(untouched))}'
                                                      if untouched else ''))
    if untouched:
        lines.append(change_header())
        lines.extend(change_line(change) for change in untouched[:arguments.top])
        within = [net for net in row_nets(untouched[0].old, untouched[0].new) if net in coupled]
        if within:
            lines.append(f'  nets coupled to changed nets on the path of {untouched[0].endpoint}, '
                         f'within the coupling tolerance:')
            lines.extend(spef_coupling.neighbour_lines(within, coupled))
    lines.append('')

    if untouched:
        status = 1
        verdict = (f'FAIL  {NAME}: {len(untouched)} of {len(changes)} changed endpoint checks have '
                   f'neither a changed net nor a neighbour of one on their old or new worst path '
                   f'(coupling tolerance {arguments.coupling_tolerance:g} fF)')
    elif changes:
        status = 0
        verdict = (f'PASS  {NAME}: each of the {len(changes)} changed endpoint checks passes a '
                   f'changed net or a neighbour of one')
    else:
        status = 0
        verdict = f'PASS  {NAME}: no endpoint slack changed by more than {arguments.tolerance} ps'

    if arguments.report:
        detail = ['', 'every changed endpoint check', change_header()]
        detail.extend(change_line(change) for change in changes)
        for kind, title in ((THROUGH, 'changed nets'), (NEIGHBOUR, 'neighbours of changed nets')):
            detail.extend(['', f'{title} on the old or new worst path'])
            detail.extend(f'  {change.mode} {change.check} {change.endpoint}: {hits_text(change.hits)}'
                          for change in changes if change.kind == kind)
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
