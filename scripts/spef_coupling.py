# ==========================================================================
# spef_coupling.py
# Coupling of each net to a set of nets
# ==========================================================================

import math
import os
import re
import sys
from collections import namedtuple
from concurrent.futures import ProcessPoolExecutor

# *C_UNIT scales, to fF
C_UNITS = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6, 'UF': 1e9}

# Nets and couplings of one file
Coupling = namedtuple('Coupling', 'nets beside')
Neighbour = namedtuple('Neighbour', 'net old new targets')


class SpefError(Exception):
    pass


# OpenDB keeps the escapes of a name, such as g_bank\[0\], and the timer
# prints it without them, so every name drops its backslash escapes.
def net_name(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_nets(path):
    if not os.path.isfile(path):
        raise SpefError(f'{path}: no such file')
    with open(path) as handle:
        return {net_name(line.strip()) for line in handle if line.strip() and not line.startswith('#')}


# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A coupling capacitor names its two nodes as net:index, instance:pin or a
# bare port, with or without the name map, so the nodes are kept as written
# and resolved to their nets once the whole file, with the connections of
# every net, has been read. Each capacitor is listed under both of its nets,
# and a net's sum takes only those under its own *D_NET.
def read_coupling(path, targets):
    if not os.path.isfile(path):
        raise SpefError(f'{path}: no such file')
    names = {}
    nets = []
    pins = {}
    entries = []
    net = None
    section = None
    delimiter = ':'
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if section == '*CAP' and head[0].isdigit():
                if len(fields) == 3:
                    continue
                try:
                    value = float(fields[3]) if len(fields) == 4 else None
                except ValueError:
                    value = None
                if value is None or value < 0:
                    raise SpefError(f'{path}:{number}: cannot read {line.strip()!r}')
                entries.append((net, sys.intern(fields[1]), sys.intern(fields[2]), value))
            elif section == 'map' and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1]
            elif section == '*CONN' and head in ('*I', '*P'):
                pins[fields[1]] = net
            elif head == '*D_NET':
                if len(fields) != 3 or net:
                    raise SpefError(f'{path}:{number}: cannot read {line.strip()!r}')
                net = sys.intern(fields[1])
                nets.append(net)
                section = None
            elif head == '*END':
                net = None
                section = None
            elif head in ('*CONN', '*CAP', '*RES', '*INDUC'):
                section = head if net else None
            elif head == '*NAME_MAP':
                section = 'map'
            elif head == '*DELIMITER' and len(fields) == 2:
                delimiter = fields[1]
            elif head == '*C_UNIT':
                if len(fields) != 3 or fields[2].upper() not in C_UNITS:
                    raise SpefError(f'{path}:{number}: cannot read {line.strip()!r}')
                scale = parse_float(fields[1], f'{path}:{number}') * C_UNITS[fields[2].upper()]
            elif head[0] == '*' and head[1:2].isalpha():
                section = None

    if net:
        raise SpefError(f'{path}: ends inside net {net}, the file is incomplete')
    if scale is None:
        raise SpefError(f'{path}: no *C_UNIT line')
    if not nets:
        raise SpefError(f'{path}: no nets read')
    if not entries:
        raise SpefError(f'{path}: no coupling capacitors read')

    def full(token):
        if token.startswith('*'):
            index, colon, rest = token.partition(delimiter)
            if index not in names:
                raise SpefError(f'{path}: {index} is not in the name map')
            token = names[index] + colon + rest
        return net_name(token)

    known = set(nets)
    named = {}

    # Nodes are nearly always written as the connections and nets name them;
    # full names are compared only for the rest.
    def owner(node):
        if node in pins:
            return pins[node]
        prefix = node.rpartition(delimiter)[0]
        if prefix in known:
            return prefix
        if node in known:
            return node
        if not named:
            named.update((full(net), net) for net in nets)
            named.update((full(pin), net) for pin, net in pins.items())
        name = full(node)
        for key in (name, name.rpartition(delimiter)[0]):
            if key in named:
                return named[key]
        raise SpefError(f'{path}: coupling node {name} belongs to no net')

    # Sums to the target nets
    full_names = {net: full(net) for net in nets}
    chosen = {net for net, name in full_names.items() if name in targets}
    owners = {}
    values = {}
    for net, first, second, value in entries:
        for node in (first, second):
            if node not in owners:
                owners[node] = owner(node)
        ends = (owners[first], owners[second])
        if net not in ends:
            raise SpefError(f'{path}: coupling {first} {second} is listed under net {full_names[net]}, '
                            f'which holds neither node')
        other = ends[1] if ends[0] == net else ends[0]
        if other in chosen and net not in chosen:
            values.setdefault(net, {}).setdefault(other, []).append(value)

    beside = {}
    for net, others in values.items():
        beside[full_names[net]] = {full_names[other]: math.fsum(found) * scale
                                   for other, found in others.items()}
    return Coupling(set(full_names.values()), beside)


def parse_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f'{where}: {text!r} is not a number')


def read_pair(old_path, new_path, targets):
    with ProcessPoolExecutor(max_workers=2) as pool:
        old, new = pool.map(read_coupling, (old_path, new_path), (targets, targets))
    missing = sorted(targets - old.nets - new.nets)
    if missing:
        more = f' and {len(missing) - 4} more' if len(missing) > 4 else ''
        raise SpefError(f'{len(missing)} of the {len(targets)} changed nets are in neither {old_path} '
                        f'nor {new_path}, such as {" ".join(missing[:4])}{more}')
    return old, new


# --------------------------------------------------------------------------
# Neighbours
# --------------------------------------------------------------------------

# Sums are exact, so the order of the capacitors never changes a total.
def neighbours(old, new):
    found = {}
    for net in set(old.beside) | set(new.beside):
        before = old.beside.get(net, {})
        after = new.beside.get(net, {})
        if not any(before.values()) and not any(after.values()):
            continue
        found[net] = Neighbour(net, math.fsum(before.values()), math.fsum(after.values()),
                               sorted(set(before) | set(after)))
    return found


def change(neighbour):
    return neighbour.new - neighbour.old


def qualifying(found, tolerance):
    return {net: neighbour for net, neighbour in found.items() if abs(change(neighbour)) > tolerance}


def largest(found):
    return max(found.values(), key=lambda neighbour: (abs(change(neighbour)), neighbour.net), default=None)


def neighbour_text(neighbour):
    count = len(neighbour.targets)
    return (f'{neighbour.net} {change(neighbour):+.4f} fF ({neighbour.old:.4f} to {neighbour.new:.4f} fF '
            f'to {count} changed net{"" if count == 1 else "s"})')


def neighbour_lines(nets, found, shown=8):
    ranked = sorted((found[net] for net in nets),
                    key=lambda neighbour: (-abs(change(neighbour)), neighbour.net))
    lines = []
    for neighbour in ranked[:shown]:
        more = len(neighbour.targets) - 4
        targets = ' '.join(neighbour.targets[:4]) + (f' and {more} more' if more > 0 else '')
        lines.append(f'    {neighbour_text(neighbour)}: {targets}')
    if len(ranked) > shown:
        lines.append(f'    and {len(ranked) - shown} more')
    return lines
