#!/usr/bin/env python3
# ==========================================================================
# scan_map.py
# Chain positions of a netlist, with the registers that can hold bank data
# ==========================================================================

import argparse
import csv
import datetime
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
from scan_chains import ChainError  # noqa: E402

# --------------------------------------------------------------------------
# Register name patterns
# --------------------------------------------------------------------------

# Each pattern is matched in full against a register name, the flop's
# instance name without the suffix that synthesis appends ($_DFF_P_ and the
# like). Class bank is marked B and counted as bank data. Every pattern must match
# at least one flop on a chain, and no register may match two patterns.
# Names are those of the RTL of releases 1.3 and 1.4 (the data registers are
# the same in build/metal/*/rtl and build/exit/*/rtl) as they appear in the
# final netlists.
BIT = r'\[\d+\]'
LOW64 = r'\[(?:[0-9]|[1-5][0-9]|6[0-3])\]'
STAGE = r'u_array/g_stage\[\d+\]\.u_digit_stage/'

PATTERNS = [
    # Operand banks (mau_operand_bank.sv)
    ('bank', r'g_bank\[\d+\]\.u_bank/read_data' + BIT,
     'operand bank read register: loads the macro output rd_out'),
    ('bank', r'g_bank\[\d+\]\.u_bank/macro_data' + BIT,
     'operand bank write data register: drives wd_in, last word of a store or port write'),
    # Result return (mau_load_store.sv)
    ('bank', r'u_load_store/rsp_data' + BIT,
     'result return register rsp_data: last READ word, even_lane | odd_lane'),
    # Load engine (mau_load_store.sv)
    ('bank', r'u_load_store/even_lane' + BIT,
     'load engine lane: OR of the even banks\' read registers'),
    ('bank', r'u_load_store/odd_lane' + BIT,
     'load engine lane: OR of the odd banks\' read registers'),
    ('bank', r'u_load_store/newton_n0' + BIT,
     'load engine: bits 15:0 of N word 0, for the derivation of n\''),
    ('bank', r'u_load_store/newton_t' + BIT,
     'load engine: Newton step value, derived from N word 0'),
    ('bank', r'u_load_store/start_nprime' + BIT,
     'load engine: n\' = -N^-1 mod 2^16, derived from N word 0'),
    # Array (mau_array.sv)
    ('bank', r'u_array/digit_word' + BIT,
     'array: B word kept for the digits of the next pass'),
    ('bank', r'u_array/pass_digit' + BIT,
     'array: B digits of the pass'),
    ('bank', r'u_array/a_low' + BIT,
     'array: bits 15:0 of A word 0'),
    ('bank', r'u_array/digit_product' + BIT,
     'array: a0 times a B digit, derived'),
    ('bank', r'u_array/low_next' + BIT,
     'array: low digit of T word 0 for the next pass, a partial result'),
    ('bank', r'u_array/op_nprime' + BIT,
     'array: n\' of the operation, derived from N word 0'),
    ('bank', r'u_array/entry_a' + BIT,
     'array entry: A word'),
    ('bank', r'u_array/entry_t' + BIT,
     'array entry: T word, or B or ~B in an add pass'),
    ('bank', r'u_array/entry_n' + BIT,
     'array entry: N word, or 2N or ~2N in an add pass'),
    ('bank', r'u_array/n_high',
     'array entry: bit 63 of the previous N word'),
    ('bank', r'u_array/borrow',
     'array: final carry of the first add or subtract pass, an operand comparison, derived'),
    ('bank', r'u_array/entry_carry',
     'array entry: carry into word 0 of an add pass, taken from borrow, derived'),
    ('bank', r'u_array/g_stage\[\d+\]\.digit' + BIT,
     'array stage: B digit of the pass'),
    ('bank', r'u_array/g_stage\[\d+\]\.quotient' + BIT,
     'array stage: quotient digit, from T, a0 b and n\', derived'),
    # Digit stages of the array (mau_digit_stage.sv)
    ('bank', STAGE + r'save_sum' + BIT,
     'digit stage: carry-save sum of the products, a partial sum'),
    ('bank', STAGE + r'save_carry' + BIT,
     'digit stage: carry-save carry of the products, a partial sum'),
    ('bank', STAGE + r'save_a' + BIT,
     'digit stage: A word passed on'),
    ('bank', STAGE + r'save_n' + BIT,
     'digit stage: N word passed on'),
    ('bank', STAGE + r'word_sum' + BIT,
     'digit stage: word sum, a partial sum'),
    ('bank', STAGE + r'word_carry' + BIT,
     'digit stage: carry between words, a partial sum'),
    ('bank', STAGE + r'sum_a' + BIT,
     'digit stage: A word passed on'),
    ('bank', STAGE + r'sum_n' + BIT,
     'digit stage: N word passed on'),
    ('bank', STAGE + r'out_t' + BIT,
     'digit stage: T word out; the last stage\'s is result_data, which the store writes '
     '(the store has no data register of its own: store_data = result_data)'),
    ('bank', STAGE + r'out_a' + BIT,
     'digit stage: A word passed on'),
    ('bank', STAGE + r'out_n' + BIT,
     'digit stage: N word passed on'),
    # Core port
    ('bank', r'u_core_port/in_word' + LOW64,
     'core port input register, bits 63:0 = req_data: the last port word, an operand word '
     'written to a bank or a command'),
    ('bank', r'u_core_port/g_skid\[\d+\]\.entry_word' + LOW64,
     'core port skid entry, bits 63:0 = req_data: an earlier port word'),
]

MARKS = {'bank': 'B', 'port': 'p', None: '-'}
SUFFIX = re.compile(r'\$_\w+_$')
UNNAMED = re.compile(r'(^|/)_\d+_$')
MACROS = re.compile(r'^\s*(fakeram7_128x64|fakeregfile_128x64)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);',
                    re.MULTILINE | re.DOTALL)
MACRO_OUTPUTS = re.compile(r'\.(rd_out|rdata_out)\s*\(\s*\{(.*?)\}\s*\)', re.DOTALL)
FLOP = re.compile(r'^(SDFH|DFFHQN)')


def register_name(instance):
    return SUFFIX.sub('', instance)


def port_width(text, direction, name):
    match = re.search(rf'^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s+)?{name}\s*;', text, re.MULTILINE)
    if not match:
        return None
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def ranges(positions):
    spans = []
    for position in sorted(positions):
        if spans and position == spans[-1][1] + 1:
            spans[-1][1] = position
        else:
            spans.append([position, position])
    return [f'{first}-{last}' if first != last else f'{first}' for first, last in spans]


# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# One chain in scan_out order, each position with its register, the
# inversions from the register's value to scan_out and from scan_in to the
# register, checked against the tracer's total for the chain
def map_chain(netlist, index):
    flops, total = scan_chains.trace_chain(netlist, index)
    tail, tail_inversions = scan_chains.chain_tail(netlist, index)
    net = netlist.find(f'scan_in[{index}]')
    steps = []
    reached_after = []
    for name in flops:
        reached = scan_chains.fanout(netlist, net)
        steps.append(reached[netlist.pin(name, 'SI')])
        net = netlist.pin(name, 'QN')
        reached_after.append(scan_chains.fanout(netlist, net))
    tail_step = reached_after[-1][tail] ^ tail_inversions if flops else 0

    # The flop keeps the value at D or SI, and QN is its complement
    out = [0] * len(flops)
    inversions = tail_step
    for number in range(len(flops) - 1, -1, -1):
        out[number] = inversions ^ 1
        inversions = out[number] ^ steps[number]
    if flops and inversions != total:
        raise ChainError(f'chain {index}: polarity by position ({inversions}) differs from the tracer ({total})')
    into = [total ^ value for value in out]

    # Where a net named after the register follows QN through buffers and
    # inverters, its parity tells whether the flop keeps the register's value
    # (odd) or its complement (even, an inverter moved across the flop)
    named = [reached.get(register_name(name)) for name, reached in zip(flops, reached_after)]

    clock_cache = {}
    clocks = sorted({scan_chains.clock_root(netlist, netlist.pin(name, 'CLK'), clock_cache) for name in flops})
    return flops, total, out, into, named, clocks


# --------------------------------------------------------------------------
# Bank data reached from the macro outputs
# --------------------------------------------------------------------------

# Flops whose D input a macro output reaches through logic and flops,
# skipping scan inputs and clock gates: an independent view of the data
# registers, compared with the pattern table
def macro_fed(netlist, text):
    sources = set()
    for match in MACROS.finditer(text):
        for _pin, body in MACRO_OUTPUTS.findall(match.group(3)):
            for net in body.split(','):
                if net.strip():
                    sources.add(netlist.find(scan_chains.plain(net)))
    fed = set()
    seen = set(sources)
    pending = list(sources)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if FLOP.match(master):
                if pin != 'D':
                    continue
                fed.add(name)
                outputs = [pins.get('QN')]
            elif scan_chains.CLOCK_GATE.match(master) or master.startswith('fake'):
                continue
            else:
                outputs = [net for pin, net in pins.items() if pin in scan_chains.OUTPUT_PINS]
            for output in outputs:
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
    return fed, len(sources)


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def database_line(path):
    if not path:
        return 'not given'
    try:
        digest = hashlib.sha256()
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 22), b''):
                digest.update(block)
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime('%Y-%m-%d %H:%M:%S')
        return f'{path} (sha256 {digest.hexdigest()[:16]}, {os.path.getsize(path)} bytes, {stamp})'
    except OSError as error:
        return f'{path} (unreadable: {error})'


def write_report(path, arguments, chains, table, summary, notes):
    rule = '=' * 100
    with open(path, 'w') as out:
        out.write(f'Scan map of {arguments.design}\n{rule}\n')
        out.write(f'Netlist    {arguments.netlist}\n')
        out.write(f'Database   {database_line(arguments.database)}\n')
        out.write(f'Written by {arguments.producer}\n')
        out.write('Position   p is the shift cycle at which the bit appears on scan_out: position 0 is the\n'
                  '           flop nearest scan_out, whose bit is on scan_out after the capture, before the\n'
                  '           first shift edge; position p after p shift edges of the chain\'s clock. The flop\n'
                  '           nearest scan_in has position length - 1.\n')
        out.write('Polarity   of the bit on scan_out: true, the register\'s value; inv, its complement\n'
                  '           (scan_in column of the CSV: from scan_in into the register)\n')
        out.write('Mark       B  can hold a bank word after functional use (sections 7.4 and 8.1),\n'
                  '              counted as bank data\n'
                  '           p  core port word (req_data bits), not named in section 7.4, not counted\n'
                  '           -  neither\n')
        for note in notes:
            out.write(f'Note       {note}\n')
        out.write(f'{rule}\n\n')

        out.write('Register name patterns (scripts/scan_map.py), with the chain positions each marks\n\n')
        out.write(f'{"class":<5} {"positions":>9}  pattern\n')
        for (kind, pattern, reason), count in table:
            out.write(f'{kind:<5} {count:>9}  {pattern}\n{"":<17}{reason}\n')
        out.write('\n')

        for chain in chains:
            out.write(f'Chain {chain["index"]}: scan_in[{chain["index"]}] -> scan_out[{chain["index"]}], '
                      f'clock {chain["clock"]}, {len(chain["rows"])} positions, '
                      f'{"inverting" if chain["total"] else "true"} from scan_in to scan_out\n')
            out.write(f'{"position":>8}  {"polarity":<8} {"mark":<4} register instance\n')
            for row in chain['rows']:
                out.write(f'{row["position"]:>8}  {row["out"]:<8} {row["mark"]:<4} {row["instance"]}\n')
            out.write('\n')

        out.write('Summary: bank-data positions per chain (position 0 nearest scan_out)\n\n')
        out.write(summary)


def summary_table(chains):
    lines = [f'{"chain":>5} {"clock":<5} {"length":>6} {"bank":>5}  bank-data positions',
             f'{"-" * 5} {"-" * 5} {"-" * 6} {"-" * 5}  {"-" * 40}']
    port_lines = []
    for chain in chains:
        bank = [row['position'] for row in chain['rows'] if row['mark'] == 'B']
        port = [row['position'] for row in chain['rows'] if row['mark'] == 'p']
        lines.append(f'{chain["index"]:>5} {chain["clock"]:<5} {len(chain["rows"]):>6} {len(bank):>5}  '
                     + (', '.join(ranges(bank)) or '-'))
        if port:
            port_lines.append(f'{chain["index"]:>5} {len(port):>5}  ' + ', '.join(ranges(port)))
    total_bank = sum(1 for chain in chains for row in chain['rows'] if row['mark'] == 'B')
    total = sum(len(chain['rows']) for chain in chains)
    lines.append(f'{"all":>5} {"":<5} {total:>6} {total_bank:>5}')
    text = '\n'.join(lines) + '\n'
    if port_lines:
        text += ('\nCore port words (mark p, not counted above)\n\n'
                 f'{"chain":>5} {"port":>5}  positions\n' + '\n'.join(port_lines) + '\n')
    return text


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def fail(errors, netlist):
    for error in errors:
        print(f'scan_map: {error}')
    print(f'FAIL  scan_map: {len(errors)} problem{"s" if len(errors) != 1 else ""} in {netlist}, '
          f'first: {errors[0]}')
    return 1


def main():
    parser = argparse.ArgumentParser(description='List the scan chain positions of a netlist and mark '
                                                 'those that can hold bank data.')
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, default=9, help='number of chains expected')
    parser.add_argument('--report', required=True, help='text report')
    parser.add_argument('--csv', required=True, help='one row per position')
    parser.add_argument('--database', default='', help='database the netlist was written from, for the header')
    parser.add_argument('--design', default='mau', help='configuration, for the header')
    parser.add_argument('--producer', default='scripts/scan_map.py', help='command that wrote the map')
    arguments = parser.parse_args()

    # A failed run leaves no map behind
    for path in (arguments.report, arguments.csv):
        if os.path.exists(path):
            os.remove(path)

    try:
        netlist = scan_chains.Netlist(arguments.netlist)
        with open(arguments.netlist) as handle:
            text = handle.read()
    except (ChainError, OSError) as error:
        return fail([str(error)], arguments.netlist)

    errors = []

    # Chain count from the ports
    widths = {name: port_width(text, direction, name)
              for direction, name in (('input', 'scan_in'), ('output', 'scan_out'))}
    for name, width in widths.items():
        if width != arguments.chains:
            errors.append(f'{name} has {width if width is not None else "no"} bits, '
                          f'not {arguments.chains} chains')
    count = min(width or 0 for width in widths.values())

    # Chains
    chains = []
    owner = {}
    for index in range(count):
        try:
            flops, total, out, into, named, clocks = map_chain(netlist, index)
        except ChainError as error:
            errors.append(str(error))
            continue
        if len(clocks) != 1:
            errors.append(f'chain {index} has flops on {len(clocks)} clocks: {", ".join(clocks)}')
        for name in flops:
            if name in owner:
                errors.append(f'{name} is reached by chains {owner[name]} and {index}')
            else:
                owner[name] = index
        length = len(flops)
        rows = []
        for number, name in enumerate(flops):
            flip = 1 if named[number] == 0 else 0
            rows.append({'position': length - 1 - number, 'instance': name, 'register': register_name(name),
                         'out': 'inv' if out[number] ^ flip else 'true',
                         'in': 'inv' if into[number] ^ flip else 'true',
                         'checked': named[number] is not None, 'flipped': bool(flip)})
        rows.reverse()
        chains.append({'index': index, 'total': total, 'clock': ','.join(clocks), 'rows': rows})

    scan_flops = {name for name, (master, _pins) in netlist.instances.items()
                  if scan_chains.SCAN_FLOP.match(master)}
    off_chain = sorted(scan_flops - set(owner))
    if off_chain and not errors:
        errors.append(f'{len(off_chain)} scan flops on no chain, first {off_chain[0]}')

    # Patterns
    compiled = [(kind, re.compile(pattern), pattern, reason) for kind, pattern, reason in PATTERNS]
    counts = [0] * len(compiled)
    all_flops = {name for name, (master, _pins) in netlist.instances.items() if FLOP.match(master)}
    off_chain_matches = []
    for name in sorted(all_flops):
        register = register_name(name)
        hits = [number for number, (_kind, regex, _pattern, _reason) in enumerate(compiled)
                if regex.fullmatch(register)]
        if len(hits) > 1:
            errors.append(f'{register} matches {len(hits)} patterns: '
                          + ', '.join(compiled[number][2] for number in hits))
        if not hits:
            continue
        if name in owner:
            counts[hits[0]] += 1
        else:
            off_chain_matches.append(name)
    kinds = {}
    for chain in chains:
        for row in chain['rows']:
            kind = next((kind for kind, regex, _pattern, _reason in compiled
                         if regex.fullmatch(row['register'])), None)
            row['mark'] = MARKS[kind]
            row['class'] = kind or ''
            kinds[row['instance']] = kind
    if chains and len(chains) == count:
        for (kind, _regex, pattern, _reason), hits in zip(compiled, counts):
            if hits == 0:
                errors.append(f'pattern {pattern} ({kind}) matches no flop on a chain')

    if errors:
        return fail(errors, arguments.netlist)

    # Checks that inform, without failing
    notes = []
    fed, sources = macro_fed(netlist, text)
    fed_unmarked = sorted(name for name in fed if name in owner and kinds.get(name) != 'bank')
    marked_unfed = sorted(name for name in owner if kinds.get(name) == 'bank' and name not in fed)
    notes.append(f'{len(fed & set(owner))} chain flops are reached from the {sources} macro output bits '
                 f'through logic and flops (D inputs only); {len(fed_unmarked)} of them unmarked, '
                 f'{len(marked_unfed)} marked flops not reached')
    for name in fed_unmarked[:20]:
        notes.append(f'  reached from a macro output but not marked B: {name}')
    for name in marked_unfed[:20]:
        notes.append(f'  marked B but not reached from a macro output: {name}')
    rows = [row for chain in chains for row in chain['rows']]
    checked = sum(1 for row in rows if row['checked'])
    flipped = [row['instance'] for row in rows if row['flipped']]
    notes.append(f'{checked} of {len(rows)} flops have a net named after their register behind QN; '
                 f'{len(flipped)} of them keep the complement (polarity corrected); the others are taken '
                 'to keep the register\'s value, as the flop mapping of synthesis gives')
    for name in flipped[:20]:
        notes.append(f'  keeps the complement of its register: {name}')
    unnamed = [row['instance'] for row in rows if UNNAMED.search(row['register'])]
    if unnamed:
        notes.append(f'{len(unnamed)} flops without a register name (synthesis copies), unmarked: '
                     + ', '.join(unnamed[:6]))
    if off_chain_matches:
        notes.append(f'{len(off_chain_matches)} flops match a pattern but are on no chain (not scanned), first '
                     f'{off_chain_matches[0]}')

    table = list(zip(PATTERNS, counts))
    summary = summary_table(chains)
    write_report(arguments.report, arguments, chains, table, summary, notes)
    with open(arguments.csv, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['chain', 'clock', 'scan_in', 'scan_out', 'position', 'instance', 'register',
                         'scan_out_polarity', 'scan_in_polarity', 'mark', 'class'])
        for chain in chains:
            for row in chain['rows']:
                writer.writerow([chain['index'], chain['clock'], f'scan_in[{chain["index"]}]',
                                 f'scan_out[{chain["index"]}]', row['position'], row['instance'],
                                 row['register'], row['out'], row['in'], row['mark'], row['class']])

    print(summary, end='')
    for note in notes:
        if not note.startswith('  '):
            print(f'scan_map: {note}')
    if fed_unmarked:
        print(f'WARN  scan_map: the pattern table and the macro-fed flops differ, see {arguments.report}')
    bank = sum(1 for row in rows if row['mark'] == 'B')
    print(f'PASS  scan_map: {len(chains)} chains, {len(rows)} positions, {bank} bank-data positions '
          f'({arguments.report}, {arguments.csv})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
