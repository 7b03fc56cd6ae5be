#!/usr/bin/env python3
# ==========================================================================
# model_changes.py
# Arc by arc differences of two Liberty timing models
# ==========================================================================

import argparse
import csv
import os
import re
import sys
from decimal import Decimal, InvalidOperation

NAME = 'model_changes'

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+|\S', re.DOTALL)
TIME_UNITS = {'ps': Decimal(1), 'ns': Decimal(1000), 'us': Decimal(1000000)}
CAP_UNITS = {'ff': Decimal(1), 'pf': Decimal(1000)}
KEY_FIELDS = ('pin', 'related_pin', 'type', 'sense', 'when', 'mode')
CSV_FIELDS = KEY_FIELDS + ('max_diff', 'unit', 'table', 'old', 'new', 'note')


class ModelError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty groups
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def complex_values(self, name):
        return [arguments for kind, arguments in self.complex if kind == name]


def tokens(path):
    if not os.path.isfile(path):
        raise ModelError(f'{path}: no such file')
    with open(path) as handle:
        text = handle.read()
    line, last = 1, 0
    for match in TOKEN.finditer(text):
        line += text.count('\n', last, match.start())
        last = match.start()
        token = match.group(0)
        if not token.startswith('/*') and token != '\\\n':
            yield line, token


def unquote(token):
    return token[1:-1] if len(token) >= 2 and token[0] == token[-1] == '"' else token


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.pending = []
        self.line = 0

    def next(self, inside):
        if self.pending:
            self.line, token = self.pending.pop()
            return token
        for self.line, token in self.stream:
            return token
        raise ModelError(f'{self.path}: file ends inside {inside}')

    def push(self, token, line):
        self.pending.append((line, token))

    def fail(self, text):
        raise ModelError(f'{self.path}:{self.line}: {text}')

    def arguments(self, name):
        values = []
        token = self.next(f'the arguments of {name}')
        while token != ')':
            if token in ('{', '}', ';', '('):
                self.fail(f'unexpected "{token}" in the arguments of {name}')
            if token != ',':
                values.append(unquote(token))
            token = self.next(f'the arguments of {name}')
        return values

    # A simple attribute ends at its semicolon, or at the line end where a
    # kit leaves the semicolon out.
    def body(self, group):
        while True:
            name = self.next(f'{group.kind} ({", ".join(group.arguments)}) from line {group.line}')
            start = self.line
            if name == '}':
                return group
            if name == ';':
                continue
            if name in ('{', '(', ')', ':', ','):
                self.fail(f'unexpected "{name}" in {group.kind}')
            token = self.next(name)
            if token == ':':
                words = []
                while True:
                    token = self.next(name)
                    if token == ';':
                        break
                    if self.line != start or token in ('}', '{'):
                        self.push(token, self.line)
                        break
                    words.append(unquote(token))
                if not words:
                    self.fail(f'attribute {name} has no value')
                if name in group.attributes:
                    self.fail(f'attribute {name} given twice in {group.kind} from line {group.line}')
                group.attributes[name] = ' '.join(words)
            elif token == '(':
                values = self.arguments(name)
                token = self.next(name)
                if token == '{':
                    group.groups.append(self.body(Group(name, values, start)))
                else:
                    if token != ';':
                        self.push(token, self.line)
                    group.complex.append((name, values))
            else:
                self.fail(f'unexpected "{token}" after {name}')

    def read(self):
        kind = self.next('the file')
        if self.next('the library header') != '(':
            self.fail('the file does not start with a group')
        values = self.arguments(kind)
        if self.next('the library header') != '{':
            self.fail(f'{kind} is not a group')
        library = self.body(Group(kind, values, 1))
        for line, token in self.stream:
            raise ModelError(f'{self.path}:{line}: "{token}" after the end of the library')
        return library


# --------------------------------------------------------------------------
# Models
# --------------------------------------------------------------------------

def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ModelError(f'{where}: {text!r} is not a number')


def numbers(arguments, where):
    values = []
    for argument in arguments:
        values += [number(value, where) for value in argument.replace(',', ' ').split()]
    return values


def time_scale(library, path):
    text = library.attributes.get('time_unit')
    if text is None:
        raise ModelError(f'{path}: no time_unit in the library header')
    match = re.fullmatch(r'\s*([0-9.]+)\s*([a-zA-Z]+)\s*', text)
    if not match or match.group(2).lower() not in TIME_UNITS:
        raise ModelError(f'{path}: time_unit {text!r} is not read')
    return number(match.group(1), path) * TIME_UNITS[match.group(2).lower()]


def cap_scale(library, path):
    units = library.complex_values('capacitive_load_unit')
    if len(units) != 1 or len(units[0]) != 2 or units[0][1].lower() not in CAP_UNITS:
        raise ModelError(f'{path}: capacitive_load_unit missing or not read')
    return number(units[0][0], path) * CAP_UNITS[units[0][1].lower()]


class Table:
    def __init__(self, group, templates, scales, path):
        where = f'{path}:{group.line}: {group.kind}'
        name = group.arguments[0] if group.arguments else 'scalar'
        values = group.complex_values('values')
        if len(values) != 1:
            raise ModelError(f'{where} has {len(values)} values attributes')
        if name != 'scalar' and name not in templates:
            raise ModelError(f'{where} uses template {name}, which the library does not define')
        template = templates.get(name, Group('lu_table_template', [name], 0))

        # Index values take the template's unit: load is capacitance, the rest time.
        self.indices = []
        size = 1
        for axis in (1, 2, 3):
            given = group.complex_values(f'index_{axis}') or template.complex_values(f'index_{axis}')
            if not given:
                break
            variable = template.attributes.get(f'variable_{axis}', '')
            scale = scales['cap'] if 'capacitance' in variable else scales['time']
            index = [value * scale for value in numbers(given[0], where)]
            self.indices.append(index)
            size *= len(index)
        self.values = [value * scales['time'] for value in numbers(values[0], where)]
        if len(self.values) != size:
            raise ModelError(f'{where} has {len(self.values)} values for {size} index points')


class Arc:
    def __init__(self, group, templates, scales, path):
        self.attributes = {name: value for name, value in group.attributes.items()
                           if name not in ('related_pin', 'timing_type', 'timing_sense', 'when')}
        self.tables = {}
        for table in group.groups:
            if not table.complex_values('values'):
                raise ModelError(f'{path}:{table.line}: {table.kind} in timing() is not a table')
            if table.kind in self.tables:
                raise ModelError(f'{path}:{table.line}: second {table.kind} in one timing()')
            self.tables[table.kind] = Table(table, templates, scales, path)


def pin_names(group):
    names = []
    for argument in group.arguments:
        names += argument.replace(',', ' ').split()
    return names


def read_model(path):
    library = Parser(path).read()
    if library.kind != 'library':
        raise ModelError(f'{path}: the file holds a {library.kind}, not a library')
    scales = {'time': time_scale(library, path), 'cap': cap_scale(library, path)}
    templates = {group.arguments[0]: group for group in library.groups
                 if group.kind == 'lu_table_template' and group.arguments}
    cells = {}
    for cell in library.groups:
        if cell.kind != 'cell':
            continue
        name = cell.arguments[0]
        model = {'attributes': dict(cell.attributes), 'pins': {}, 'arcs': {}}
        read_pins(cell, model, templates, scales, path)
        if not model['pins']:
            raise ModelError(f'{path}:{cell.line}: cell {name} has no pins')
        cells[name] = model
    if not cells:
        raise ModelError(f'{path}: no cell')
    return {'library': library.arguments[0] if library.arguments else '', 'scales': scales, 'cells': cells}


def read_pins(cell, model, templates, scales, path):
    for group in cell.groups:
        if group.kind in ('bus', 'bundle'):
            members = [member for member in group.groups if member.kind == 'pin']
            read_pin(group, pin_names(group), model, templates, scales, path, skip=('pin',))
            for member in members:
                read_pin(member, pin_names(member), model, templates, scales, path)
        elif group.kind in ('pin', 'pg_pin'):
            read_pin(group, pin_names(group), model, templates, scales, path)
        else:
            raise ModelError(f'{path}:{group.line}: {group.kind} in cell {cell.arguments[0]} is not read')


def read_pin(group, names, model, templates, scales, path, skip=()):
    for name in names:
        if name in model['pins']:
            raise ModelError(f'{path}:{group.line}: pin {name} given twice')
        attributes = dict(group.attributes)
        for kind, arguments in group.complex:
            attributes[kind] = ' '.join(arguments)
        model['pins'][name] = attributes
        for timing in group.groups:
            if timing.kind in skip:
                continue
            if timing.kind != 'timing':
                raise ModelError(f'{path}:{timing.line}: {timing.kind} in pin {name} is not read')
            modes = [' '.join(arguments) for arguments in timing.complex_values('mode')]
            key = (name,
                   timing.attributes.get('related_pin', ''),
                   timing.attributes.get('timing_type', 'combinational'),
                   timing.attributes.get('timing_sense', ''),
                   timing.attributes.get('when', ''),
                   ' '.join(modes))
            if key in model['arcs']:
                raise ModelError(f'{path}:{timing.line}: second timing() of pin {name} with the same '
                                 f'related pin, type, sense, when and mode')
            model['arcs'][key] = Arc(timing, templates, scales, path)


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare_arcs(old, new):
    """Largest difference of two arcs, where it is, and what cannot be compared."""
    worst = None
    notes = []
    for name in sorted(set(old.tables) | set(new.tables)):
        if name not in new.tables:
            notes.append(f'{name} only in old')
            continue
        if name not in old.tables:
            notes.append(f'{name} only in new')
            continue
        before, after = old.tables[name], new.tables[name]
        if before.indices != after.indices:
            notes.append(f'{name} on other index values')
            continue
        for point, (then, now) in enumerate(zip(before.values, after.values)):
            difference = abs(now - then)
            if worst is None or difference > worst[0]:
                label = name if len(before.values) == 1 else f'{name}[{point}]'
                worst = (difference, label, then, now)
    for name in sorted(set(old.attributes) | set(new.attributes)):
        if old.attributes.get(name) != new.attributes.get(name):
            notes.append(f'{name} {old.attributes.get(name, "none")} to {new.attributes.get(name, "none")}')
    return worst, notes


def pin_unit(name, scales):
    if name.endswith('capacitance'):
        return 'fF', scales['cap']
    if name.endswith('transition'):
        return 'ps', scales['time']
    return None, None


def compare_pins(old, new, old_scales, new_scales):
    rows = []
    for pin in sorted(set(old) | set(new)):
        if pin not in new or pin not in old:
            rows.append(row(pin, '', 'pin', note=f'pin only in {"old" if pin in old else "new"}'))
            continue
        for name in sorted(set(old[pin]) | set(new[pin])):
            then, now = old[pin].get(name), new[pin].get(name)
            if then == now:
                rows.append(row(pin, '', name, difference=Decimal(0), unit=pin_unit(name, old_scales)[0]))
                continue
            unit, scale = pin_unit(name, old_scales)
            if unit and then is not None and now is not None:
                then_value = number(then, f'old pin {pin} {name}') * scale
                now_value = number(now, f'new pin {pin} {name}') * pin_unit(name, new_scales)[1]
                rows.append(row(pin, '', name, difference=abs(now_value - then_value), unit=unit,
                                old=then_value, new=now_value))
            else:
                rows.append(row(pin, '', name, note=f'{then or "none"} to {now or "none"}'))
    return rows


def row(pin, related, kind, sense='', when='', mode='', difference=None, unit='', table='',
        old=None, new=None, note=''):
    return {'pin': pin, 'related_pin': related, 'type': kind, 'sense': sense, 'when': when, 'mode': mode,
            'max_diff': difference, 'unit': unit, 'table': table, 'old': old, 'new': new, 'note': note}


def compare_cells(old, new):
    arcs = []
    for key in sorted(set(old['arcs']) | set(new['arcs'])):
        pin, related, kind, sense, when, mode = key
        if key not in new['arcs'] or key not in old['arcs']:
            arcs.append(row(pin, related, kind, sense, when, mode, unit='ps',
                            note=f'arc only in {"old" if key in old["arcs"] else "new"}'))
            continue
        worst, notes = compare_arcs(old['arcs'][key], new['arcs'][key])
        difference, table, then, now = worst if worst else (None, '', None, None)
        arcs.append(row(pin, related, kind, sense, when, mode, difference, 'ps', table, then, now,
                        '; '.join(notes)))
    return arcs


def differs(entry, tolerance):
    if entry['note']:
        return True
    return entry['max_diff'] is not None and entry['max_diff'] > tolerance


def rank(entry):
    return (entry['max_diff'] is None, entry['max_diff'] or 0)


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def value_text(value, digits=3):
    return '-' if value is None else f'{value:.{digits}f}'


def print_table(title, entries, digits):
    print(title)
    if not entries:
        print('  none')
        return
    widths = [max(len(entry[field]) for entry in entries) for field in ('pin', 'related_pin', 'type')]
    widths = [max(width, len(label)) for width, label in zip(widths, ('pin', 'related', 'type'))]
    print(f'  {"max diff":>12}  {"table":<18} {"old":>10} {"new":>10}  '
          f'{"pin":<{widths[0]}}  {"related":<{widths[1]}}  {"type":<{widths[2]}}  note')
    for entry in entries:
        difference = value_text(entry['max_diff'], digits)
        if entry['max_diff'] is not None:
            difference += f' {entry["unit"]}'
        line = (f'  {difference:>12}  {entry["table"] or "-":<18} '
                f'{value_text(entry["old"], digits):>10} {value_text(entry["new"], digits):>10}  '
                f'{entry["pin"]:<{widths[0]}}  {entry["related_pin"] or "-":<{widths[1]}}  '
                f'{entry["type"]:<{widths[2]}}  '
                + ' '.join(filter(None, (entry['sense'], entry['when'], entry['mode'], entry['note']))))
        print(line.rstrip())


# Names and notes are written bare, so a field holding a comma or a quote
# stops the run rather than shift the columns of the file. The file is
# written under a temporary name, so a failed run leaves none.
def write_csv(path, entries):
    partial = path + '.partial'
    with open(partial, 'w', newline='') as handle:
        writer = csv.writer(handle, lineterminator='\n', quoting=csv.QUOTE_NONE)
        writer.writerow(CSV_FIELDS)
        for entry in entries:
            fields = []
            for field in CSV_FIELDS:
                value = entry[field]
                text = value_text(value, 5) if isinstance(value, Decimal) else (value or '')
                if ',' in text or '"' in text:
                    raise ModelError(f'{field} {text!r} of pin {entry["pin"]} holds a comma or a quote')
                fields.append(text)
            writer.writerow(fields)
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description='Compare two Liberty timing models of one block arc by arc.')
    parser.add_argument('old', help='reference model, such as the released one')
    parser.add_argument('new', help='model to compare with it')
    parser.add_argument('--csv', required=True, help='file to write the differing arcs and pin attributes to')
    parser.add_argument('--tolerance', type=Decimal, default=Decimal(0),
                        help='ps; arcs that differ by no more are not listed (default 0)')
    parser.add_argument('--cap-tolerance', type=Decimal, default=Decimal(0),
                        help='fF; pin capacitances that differ by no more are not listed (default 0)')
    arguments = parser.parse_args()

    # A file left from an earlier run would pass for this run's result.
    if os.path.exists(arguments.csv):
        os.remove(arguments.csv)

    try:
        old, new = read_model(arguments.old), read_model(arguments.new)

        # Each cell
        arcs, pins, cell_notes = [], [], []
        for cell in sorted(set(old['cells']) | set(new['cells'])):
            if cell not in new['cells'] or cell not in old['cells']:
                raise ModelError(f'cell {cell} is only in the {"old" if cell in old["cells"] else "new"} model')
            before, after = old['cells'][cell], new['cells'][cell]
            arcs += compare_cells(before, after)
            pins += compare_pins(before['pins'], after['pins'], old['scales'], new['scales'])
            for name in sorted(set(before['attributes']) | set(after['attributes'])):
                then, now = before['attributes'].get(name), after['attributes'].get(name)
                if then != now:
                    cell_notes.append(f'cell {cell} {name}: {then or "none"} to {now or "none"}')
        if not arcs:
            raise ModelError('neither model has a timing arc')

        # Differences over the tolerances
        arc_changes = sorted((entry for entry in arcs if differs(entry, arguments.tolerance)),
                             key=rank, reverse=True)
        pin_changes = sorted((entry for entry in pins
                              if differs(entry, arguments.tolerance if entry['unit'] == 'ps'
                                         else arguments.cap_tolerance)),
                             key=rank, reverse=True)
        write_csv(arguments.csv, arc_changes + pin_changes)
    except (ModelError, OSError) as error:
        print(f'FAIL  {NAME}: {error}')
        sys.exit(2)

    # Report
    print(f'{NAME}: old {arguments.old} ({old["library"]}), new {arguments.new} ({new["library"]})')
    print_table(f'\nArcs that differ by more than {arguments.tolerance} ps, largest first', arc_changes, 3)
    print_table(f'\nPin attributes that differ by more than {arguments.cap_tolerance} fF, largest first',
                pin_changes, 4)
    for line in cell_notes:
        print(line)

    # Summary
    only_old = sum(1 for entry in arcs if entry['note'] == 'arc only in old')
    only_new = sum(1 for entry in arcs if entry['note'] == 'arc only in new')
    largest = next((entry for entry in arc_changes if entry['max_diff'] is not None), None)
    print(f'\narcs: {len(arcs)} compared, {len(arc_changes)} differ, {only_old} only in old, {only_new} only in new')
    if largest:
        print(f'largest arc difference: {largest["max_diff"]:.3f} ps, {largest["pin"]} '
              f'{largest["related_pin"] or "-"} {largest["type"]} {largest["table"]} '
              f'({largest["old"]:.3f} to {largest["new"]:.3f})')
    print(f'pin attributes: {len(pins)} compared, {len(pin_changes)} differ')
    print(f'csv {arguments.csv}')


if __name__ == '__main__':
    main()
