#!/usr/bin/env python3
# ==========================================================================
# compare_release.py
# Outline, pins and macros against released views
# ==========================================================================

import argparse
import os
import sys
import time
from collections import Counter
from decimal import Decimal, InvalidOperation

NAME = 'compare_release'


class ViewError(Exception):
    pass


def to_units(text, scale, where):
    try:
        value = Decimal(text) * scale
    except InvalidOperation:
        raise ViewError(f'{where}: {text!r} is not a number')
    if value != value.to_integral_value():
        raise ViewError(f'{where}: {text} is off the {1 / Decimal(scale)} um grid')
    return int(value)


def read_lines(path):
    if not os.path.isfile(path):
        raise ViewError(f'{path}: no such file')
    with open(path) as handle:
        return handle.read().splitlines()


# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------

HEADER_KEYS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR')
MACRO_KEYS = ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY')
PIN_KEYS = ('DIRECTION', 'USE', 'SHAPE')


def lef_statements(path):
    """Yield (line number, tokens) for each statement, without its ';'."""
    tokens = []
    start = None
    for number, line in enumerate(read_lines(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        for token in line.replace(';', ' ; ').split():
            if start is None:
                start = number
            if token == ';':
                yield start, tokens
                tokens, start = [], None
                continue
            tokens.append(token)
            if len(tokens) == 1 and token in ('PORT', 'OBS'):
                yield start, tokens
                tokens, start = [], None
        if tokens and tokens[0] in ('UNITS', 'MACRO', 'PIN', 'END'):
            yield start, tokens
            tokens, start = [], None
    if tokens:
        raise ViewError(f'{path}:{start}: statement without its ";"')


def read_lef(path):
    """Header, macro attributes, pins and obstructions of a one-macro LEF."""
    view = {'header': {}, 'macro': {}, 'pins': {}, 'obs': Counter()}
    scale = None
    section = []
    pin = None
    layer = None
    for number, tokens in lef_statements(path):
        where = f'{path}:{number}'
        keyword = tokens[0]
        context = section[-1][0] if section else None

        if keyword == 'END':
            if not section:
                if tokens[1:] == ['LIBRARY']:
                    continue
                raise ViewError(f'{where}: END outside a section')
            closed, name = section.pop()
            if tokens[1:] != ([name] if name else []):
                raise ViewError(f'{where}: {" ".join(tokens)} closes {closed} {name or ""}'.rstrip())
            layer = None
            if closed == 'PIN':
                pin = None
            continue

        if context is None and keyword in HEADER_KEYS:
            view['header'][keyword] = ' '.join(tokens[1:])
        elif context is None and keyword == 'UNITS':
            section.append(('UNITS', 'UNITS'))
        elif context == 'UNITS' and tokens[:2] == ['DATABASE', 'MICRONS'] and len(tokens) == 3:
            scale = Decimal(tokens[2])
            view['header']['DATABASE MICRONS'] = tokens[2]
        elif context is None and keyword == 'MACRO' and len(tokens) == 2:
            if view['macro']:
                raise ViewError(f'{where}: second MACRO {tokens[1]}')
            view['macro']['MACRO'] = tokens[1]
            section.append(('MACRO', tokens[1]))
        elif context == 'MACRO' and keyword in MACRO_KEYS:
            view['macro'][keyword] = ' '.join(tokens[1:])
        elif context == 'MACRO' and keyword == 'PIN' and len(tokens) == 2:
            pin = {'shapes': Counter()}
            view['pins'][tokens[1]] = pin
            section.append(('PIN', tokens[1]))
        elif context == 'PIN' and keyword in PIN_KEYS:
            pin[keyword] = ' '.join(tokens[1:])
        elif context == 'PIN' and tokens == ['PORT']:
            section.append(('PORT', None))
        elif context == 'MACRO' and tokens == ['OBS']:
            section.append(('OBS', None))
        elif context in ('PORT', 'OBS') and keyword == 'LAYER' and len(tokens) == 2:
            layer = tokens[1]
        elif context in ('PORT', 'OBS') and keyword == 'RECT' and len(tokens) == 5 and layer:
            if scale is None:
                raise ViewError(f'{where}: RECT before DATABASE MICRONS')
            box = (layer,) + tuple(to_units(value, scale, where) for value in tokens[1:])
            (pin['shapes'] if context == 'PORT' else view['obs'])[box] += 1
        else:
            raise ViewError(f'{where}: unparsed statement {" ".join(tokens)}')

    if section:
        raise ViewError(f'{path}: {" ".join(filter(None, section[-1]))} is not closed')
    if 'SIZE' not in view['macro']:
        raise ViewError(f'{path}: no MACRO with a SIZE')
    if not view['pins']:
        raise ViewError(f'{path}: no PIN')
    view['scale'] = scale
    return view


def box_text(box, scale):
    layer, *corners = box
    return f'{layer} ' + ' '.join(str(Decimal(value) / scale) for value in corners)


def compare_shapes(label, built, reference, release, scale, differences):
    for box in sorted((built - reference).elements()):
        differences.append(f'{label} has {box_text(box, scale)}, not in {release}')
    for box in sorted((reference - built).elements()):
        differences.append(f'{label} lacks {box_text(box, scale)} of {release}')


def compare_lef(file, built, reference, release, differences):
    if built['scale'] != reference['scale']:
        raise ViewError(f'{file}: DATABASE MICRONS {built["scale"]}, {release} has {reference["scale"]}')

    for part in ('header', 'macro'):
        for key in sorted(set(built[part]) | set(reference[part])):
            now, then = built[part].get(key), reference[part].get(key)
            if now != then:
                differences.append(f'{file}: {key} is {now}, {release} has {then}')

    for name in sorted(set(reference['pins']) - set(built['pins'])):
        differences.append(f'{file}: PIN {name} of {release} is missing')
    for name in sorted(set(built['pins']) - set(reference['pins'])):
        differences.append(f'{file}: PIN {name} is not in {release}')
    for name in sorted(set(built['pins']) & set(reference['pins'])):
        now, then = built['pins'][name], reference['pins'][name]
        for key in PIN_KEYS:
            if now.get(key) != then.get(key):
                differences.append(f'{file}: PIN {name} {key} is {now.get(key)}, {release} has {then.get(key)}')
        compare_shapes(f'{file}: PIN {name}', now['shapes'], then['shapes'], release, built['scale'], differences)

    compare_shapes(f'{file}: OBS', built['obs'], reference['obs'], release, built['scale'], differences)


# --------------------------------------------------------------------------
# Pin order and macro placement
# --------------------------------------------------------------------------

def read_table(path, columns, title):
    """Title comment and rows of a generated table, each split in columns."""
    heading = None
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith('#'):
            if line.startswith(f'# {title} '):
                heading = line[2:]
            continue
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in columns.get(fields[0], columns.get(None, ())):
            raise ViewError(f'{path}:{number}: unparsed line {line.strip()}')
        rows.append(fields)
    if heading is None:
        raise ViewError(f'{path}: no "# {title}" line')
    if not rows:
        raise ViewError(f'{path}: no rows')
    return heading, rows


def compare_keyed(file, built, reference, what, release, differences):
    for key in sorted(set(reference) - set(built)):
        differences.append(f'{file}: {what} {key} of {release} is missing')
    for key in sorted(set(built) - set(reference)):
        differences.append(f'{file}: {what} {key} is not in {release}')
    for key in sorted(set(built) & set(reference)):
        if built[key] != reference[key]:
            differences.append(f'{file}: {what} {key} is {" ".join(built[key])}, '
                               f'{release} has {" ".join(reference[key])}')


def pin_order(path):
    heading, rows = read_table(path, {None: (8,)}, 'Pins of')
    slots = {}
    for name, direction, use, side, layer, x, y, order in rows:
        key = f'{side} {order}'
        if key in slots:
            raise ViewError(f'{path}: {side} has place {order} twice')
        slots[key] = (name, direction, use, layer, x, y)
    return heading, slots


def macro_placement(path):
    heading, rows = read_table(path, {'macro': (6,), 'blockage': (6,), 'obstruction': (6,)},
                               'Macros and keep-out of')
    macros = {}
    keepout = Counter()
    for kind, *fields in rows:
        if kind == 'macro':
            if fields[0] in macros:
                raise ViewError(f'{path}: macro {fields[0]} listed twice')
            macros[fields[0]] = tuple(fields[1:])
        else:
            keepout[(kind, *fields)] += 1
    return heading, macros, keepout


def compare_headings(file, built, reference, release, differences):
    if built != reference:
        differences.append(f'{file}: "{built}", {release} has "{reference}"')


# --------------------------------------------------------------------------
# Age of the built views
# --------------------------------------------------------------------------

def stamp(seconds):
    return time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(seconds))


def out_of_date(folder, files, database):
    """Lines for each built view that is missing or older than the database."""
    if not os.path.isfile(database):
        raise ViewError(f'{database}: no such database')
    written = os.stat(database)
    problems = []
    for file in files:
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            problems.append(f'{file}: missing from {folder}')
            continue
        view = os.stat(path)
        if view.st_mtime_ns < written.st_mtime_ns:
            problems.append(f'{file}: written {stamp(view.st_mtime)}, '
                            f'before the database of {stamp(written.st_mtime)}')
    return problems


# --------------------------------------------------------------------------
# Comparison with one release
# --------------------------------------------------------------------------

def release_name(folder):
    base = os.path.basename(os.path.normpath(folder))
    return 'release ' + base[len('release_'):] if base.startswith('release_') else base


def read_views(folder, design):
    return {
        'lef': read_lef(os.path.join(folder, f'{design}.lef')),
        'pin_order': pin_order(os.path.join(folder, f'{design}_pin_order.txt')),
        'macros': macro_placement(os.path.join(folder, f'{design}_macros.txt')),
    }


def compare_views(design, built, reference, release):
    differences = []

    compare_lef(f'{design}.lef', built['lef'], reference['lef'], release, differences)

    file = f'{design}_pin_order.txt'
    built_heading, built_slots = built['pin_order']
    reference_heading, reference_slots = reference['pin_order']
    compare_headings(file, built_heading, reference_heading, release, differences)
    compare_keyed(file, built_slots, reference_slots, 'place', release, differences)

    file = f'{design}_macros.txt'
    built_heading, built_macros, built_keepout = built['macros']
    reference_heading, reference_macros, reference_keepout = reference['macros']
    compare_headings(file, built_heading, reference_heading, release, differences)
    compare_keyed(file, built_macros, reference_macros, 'macro', release, differences)
    for row in sorted((built_keepout - reference_keepout).elements()):
        differences.append(f'{file}: {" ".join(row)} is not in {release}')
    for row in sorted((reference_keepout - built_keepout).elements()):
        differences.append(f'{file}: {" ".join(row)} of {release} is missing')

    return differences


def counts(views):
    _, slots = views['pin_order']
    _, macros, keepout = views['macros']
    return (f'{len(views["lef"]["pins"])} pins, {len(slots)} pin shapes in order, '
            f'{len(macros)} macros and {sum(keepout.values())} keep-out shapes')


def joined(items):
    return items[0] if len(items) == 1 else ', '.join(items[:-1]) + ' and ' + items[-1]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Compare the LEF, pin order and macro placement '
                                                 'of a build with those of each release given.')
    parser.add_argument('design', help='design name, as in DESIGN.lef')
    parser.add_argument('built', help='folder of the built views')
    parser.add_argument('reference', nargs='+', help='folder of a release\'s views, named release_X.Y')
    parser.add_argument('--database', help='layout database the built views were written from; '
                                           'a view older than it is stale')
    arguments = parser.parse_args()

    design = arguments.design
    files = [f'{design}.lef', f'{design}_pin_order.txt', f'{design}_macros.txt']
    releases = [release_name(folder) for folder in arguments.reference]
    failures = []
    try:
        if arguments.database:
            problems = out_of_date(arguments.built, files, arguments.database)
            if problems:
                for line in problems:
                    print(f'  {line}')
                views = 'view' if len(problems) == 1 else 'views'
                print(f'FAIL  {NAME}: {design} not compared, {len(problems)} built {views} '
                      f'missing or older than {arguments.database}')
                return 1

        built = read_views(arguments.built, design)
        for folder, release in zip(arguments.reference, releases):
            differences = compare_views(design, built, read_views(folder, design), release)
            for line in differences:
                print(f'  {line}')
            if differences:
                places = 'place' if len(differences) == 1 else 'places'
                failures.append(f'from {release} in {len(differences)} {places}')
    except (ViewError, OSError) as error:
        print(f'FAIL  {NAME}: {error}')
        return 1

    if failures:
        print(f'FAIL  {NAME}: {design} differs {joined(failures)}')
        return 1
    print(f'PASS  {NAME}: {design} equals {joined(releases)} in outline, {counts(built)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
