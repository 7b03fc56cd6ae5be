#!/usr/bin/env python3
# ==========================================================================
# liberty_models.py
# Cell models from Liberty function attributes
# ==========================================================================

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+')
CELL_HEAD = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);',
                      re.MULTILINE | re.DOTALL)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)', re.MULTILINE)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'logic', 'endmodule'}


class LibertyError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty groups
# --------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Tokens:
    def __init__(self, text, position):
        self.tokens = (match.group(0) for match in TOKEN.finditer(text, position))
        self.pending = None

    def next(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        for token in self.tokens:
            if token != '\\':
                return token
        raise LibertyError('file ends inside a group')

    def push(self, token):
        self.pending = token


# Some kit libraries end a simple attribute at the line end without a
# semicolon, so its value is taken as one token and the semicolon is optional.
def parse_body(stream, group):
    while True:
        name = stream.next()
        if name == '}':
            return group
        if name == ';':
            continue
        token = stream.next()
        if token == ':':
            group.attributes[name] = unquote(stream.next())
            token = stream.next()
            if token != ';':
                stream.push(token)
        elif token == '(':
            arguments = []
            token = stream.next()
            while token != ')':
                if token != ',':
                    arguments.append(unquote(token))
                token = stream.next()
            token = stream.next()
            if token == '{':
                group.groups.append(parse_body(stream, Group(name, arguments)))
            elif token != ';':
                stream.push(token)
        else:
            raise LibertyError(f'unexpected "{token}" after {name} in {group.kind} {group.arguments}')


def find_cells(path, wanted):
    text = read_text(path)
    cells = {}
    for match in CELL_HEAD.finditer(text):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        cells[name] = parse_body(Tokens(text, match.end()), Group('cell', [name]))
    return cells


# --------------------------------------------------------------------------
# Boolean functions
# --------------------------------------------------------------------------

# The loosest operators are + and |, then * & and juxtaposition, then ^, and
# ! and ' bind tightest.
class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()]", text)
        if ''.join(self.tokens) != re.sub(r'\s+', '', text):
            raise LibertyError(f'unreadable function "{text}"')
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise LibertyError(f'unexpected "{self.peek()}" in function "{self.text}"')
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        factors = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
            elif token is None or token in ('+', '|', ')', '^', "'"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive(self):
        factors = [self.unary()]
        while self.peek() == '^':
            self.take()
            factors.append(self.unary())
        return factors[0] if len(factors) == 1 else '(' + ' ^ '.join(factors) + ')'

    def unary(self):
        token = self.take()
        if token == '!':
            result = '~' + self.unary()
        elif token == '(':
            result = self.disjunction()
            if self.take() != ')':
                raise LibertyError(f'unbalanced parentheses in "{self.text}"')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise LibertyError(f'unexpected "{token}" in function "{self.text}"')
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result


def verilog(text):
    return Function(text).convert()


# --------------------------------------------------------------------------
# Modules
# --------------------------------------------------------------------------

def clock_edge(text):
    expression = verilog(text)
    match = re.fullmatch(r'(~?)([A-Za-z_][A-Za-z0-9_]*)', expression)
    if not match:
        raise LibertyError(f'clock "{text}" is not a single pin')
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


def cell_module(cell):
    name = cell.arguments[0]
    if cell.children('statetable'):
        raise LibertyError(f'{name} has a state table, so its model must be written by hand')

    inputs = []
    outputs = []
    for pin in cell.children('pin'):
        direction = pin.attributes.get('direction')
        if direction == 'input':
            inputs.append(pin)
        elif direction in ('output', 'inout'):
            if 'function' not in pin.attributes:
                raise LibertyError(f'{name} output {pin.arguments[0]} has no function')
            outputs.append(pin)
        elif direction != 'internal':
            raise LibertyError(f'{name} pin {pin.arguments[0]} has direction {direction}')

    lines = []
    ports = [pin.arguments[0] for pin in inputs + outputs]
    lines.append(f'module {name} (' + ', '.join(ports) + ');')
    for pin in inputs:
        lines.append(f'  input  wire {pin.arguments[0]};')
    for pin in outputs:
        lines.append(f'  output wire {pin.arguments[0]};')

    for flop in cell.children('ff'):
        state, complement = (flop.arguments + [None])[:2]
        unsupported = set(flop.attributes) - {'clocked_on', 'next_state', 'power_down_function', 'clear',
                                              'preset', 'clear_preset_var1', 'clear_preset_var2'}
        if unsupported:
            raise LibertyError(f'{name} flip-flop has {", ".join(sorted(unsupported))}')
        clock = clock_edge(flop.attributes['clocked_on'])
        next_state = verilog(flop.attributes['next_state'])
        lines.append(f'  logic {state};')
        clear = flop.attributes.get('clear')
        preset = flop.attributes.get('preset')
        if not clear and not preset:
            lines.append(f'  always_ff @({clock}) {state} <= {next_state};')
            if complement:
                lines.append(f'  wire {complement} = ~{state};')
            continue

        # Asynchronous clear and preset, each a single pin and taken at the
        # edge that asserts it, with clear_preset_var1 and 2 while both act
        levels = {'L': "1'b0", 'H': "1'b1"}
        both = [levels.get(flop.attributes.get(key, 'L')) for key in ('clear_preset_var1', 'clear_preset_var2')]
        if None in both:
            raise LibertyError(f'{name} flip-flop has clear_preset values other than L and H')
        events = [clock]
        terms = {}
        for key, text in (('clear', clear), ('preset', preset)):
            if text:
                events.append(clock_edge(text))
                terms[key] = f'({verilog(text)})'
        clear_term = terms.get('clear', "1'b0")
        preset_term = terms.get('preset', "1'b0")
        lines.append(f'  always_ff @({" or ".join(events)})')
        lines.append(f'    if ({clear_term} && {preset_term}) {state} <= {both[0]};')
        lines.append(f'    else if ({clear_term}) {state} <= 1\'b0;')
        lines.append(f'    else if ({preset_term}) {state} <= 1\'b1;')
        lines.append(f'    else {state} <= {next_state};')
        if complement:
            lines.append(f'  wire {complement} = ({clear_term} && {preset_term}) ? {both[1]} : ~{state};')

    for latch in cell.children('latch'):
        state, complement = (latch.arguments + [None])[:2]
        unsupported = set(latch.attributes) - {'enable', 'data_in', 'power_down_function'}
        if unsupported:
            raise LibertyError(f'{name} latch has {", ".join(sorted(unsupported))}')
        lines.append(f'  logic {state};')
        lines.append(f'  always_latch if ({verilog(latch.attributes["enable"])}) '
                     f'{state} <= {verilog(latch.attributes["data_in"])};')
        if complement:
            lines.append(f'  wire {complement} = ~{state};')

    for pin in outputs:
        lines.append(f'  assign {pin.arguments[0]} = {verilog(pin.attributes["function"])};')
    lines.append('endmodule')
    return '\n'.join(lines)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def used_masters(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        connected = '.' in match.group(3)
        masters[master] = masters.get(master, False) or connected
    return masters


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(MODULE.findall(handle.read()))
    return names


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of the cells that a netlist uses.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--known', nargs='*', default=[], help='model files whose modules are not generated')
    parser.add_argument('--output', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    masters = used_masters(arguments.netlist)
    if not masters:
        sys.exit(f'liberty_models: no cell instances in {arguments.netlist}')
    known = defined_modules(arguments.known)
    wanted = {name for name in masters if name not in known}

    cells = {}
    try:
        for path in arguments.liberty:
            if wanted - set(cells):
                cells.update(find_cells(path, wanted - set(cells)))
        modules = [cell_module(cells[name]) for name in sorted(cells)]
        empty = [name for name in cells if masters[name] and not cells[name].children('pin')]
        if empty:
            raise LibertyError('no pins read for ' + ', '.join(sorted(empty)))
    except LibertyError as error:
        sys.exit(f'liberty_models: {error}')

    # Physical cells (taps, fill, decap) have no Liberty view and no signal
    # pins, so they get empty modules.
    missing = sorted(wanted - set(cells))
    unconnected = [name for name in missing if not masters[name]]
    missing = [name for name in missing if masters[name]]
    if missing:
        sys.exit('liberty_models: no Liberty cell and no model for ' + ', '.join(missing))
    modules += [f'module {name};\nendmodule' for name in unconnected]

    with open(arguments.output, 'w') as handle:
        handle.write(f'// Cell models written by scripts/liberty_models.py from the function\n'
                     f'// attributes of {len(arguments.liberty)} Liberty files\n\n')
        handle.write('\n\n'.join(modules) + '\n')
    print(f'liberty_models: {len(cells)} cells from Liberty, {len(unconnected)} physical, '
          f'{len(masters) - len(wanted)} from model files')


if __name__ == '__main__':
    main()
