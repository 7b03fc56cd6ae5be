#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py
# Chain order, length and polarity from a netlist
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);',
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*=\s*'
                    r'(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*;', re.MULTILINE)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'logic', 'endmodule'}

BUFFER = re.compile(r'^(BUF|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDFH')
CLOCK_GATE = re.compile(r'^ICG')
AND_GATE = re.compile(r'^AND2x')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN'}


class ChainError(Exception):
    pass


def plain(name):
    return name.strip().lstrip('\\')


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()

        self.alias = {}
        for match in ASSIGN.finditer(text):
            self.join(plain(match.group(1)), plain(match.group(2)))

        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if not net or net.startswith('{'):
                    continue
                net = self.find(plain(net))
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.instances[name] = (master, pins)
        if not self.instances:
            raise ChainError(f'no instances in {path}')

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise ChainError(f'net {net} has {len(drivers)} drivers')
        return drivers[0] if drivers else None


# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

# Nets reached from a net through buffers and inverters, with the number of
# inversions on the way modulo 2
def fanout(netlist, start):
    reached = {start: 0}
    pending = [start]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if pin != 'A' or not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            output = netlist.pin(name, 'Y')
            if output is not None and output not in reached:
                reached[output] = reached[net] ^ (1 if INVERTER.match(master) else 0)
                pending.append(output)
    return reached


# Walks back through buffers and inverters to the first other driver
def source(netlist, net):
    inversions = 0
    for _ in range(1000):
        driver = netlist.driver(net)
        if driver is None:
            return net, None, inversions
        name, _pin = driver
        master = netlist.master(name)
        if BUFFER.match(master) or INVERTER.match(master):
            inversions ^= 1 if INVERTER.match(master) else 0
            net = netlist.pin(name, 'A')
            continue
        return net, driver, inversions
    raise ChainError(f'buffer loop behind {net}')


def clock_root(netlist, net, cache):
    if net in cache:
        return cache[net]
    start = net
    for _ in range(1000):
        net, driver, inversions = source(netlist, net)
        if inversions:
            raise ChainError(f'clock net {start} is inverted')
        if driver is None:
            cache[start] = net
            return net
        name, pin = driver
        if not CLOCK_GATE.match(netlist.master(name)) or pin != 'GCLK':
            raise ChainError(f'clock net {start} is driven by {name} ({netlist.master(name)})')
        net = netlist.pin(name, 'CLK')
    raise ChainError(f'clock gate loop behind {start}')


# Net ahead of the scan_out gate, and the inversions from it to the port
def chain_tail(netlist, index):
    port = f'scan_out[{index}]'
    net, driver, inversions = source(netlist, netlist.find(port))
    if driver is None:
        raise ChainError(f'{port} has no driver')
    name, _pin = driver
    master = netlist.master(name)
    if not AND_GATE.match(master):
        raise ChainError(f'{port} is driven by {name} ({master}), not by a gate with test_mode')
    inputs = {pin: netlist.pin(name, pin) for pin in ('A', 'B')}
    gated = [pin for pin, net in inputs.items() if net and source(netlist, net)[0] == 'test_mode']
    if len(gated) != 1:
        raise ChainError(f'{name} ahead of {port} does not take test_mode on exactly one input')
    other = 'B' if gated[0] == 'A' else 'A'
    return inputs[other], inversions


def trace_chain(netlist, index):
    tail, tail_inversions = chain_tail(netlist, index)
    net = netlist.find(f'scan_in[{index}]')
    inversions = 0
    flops = []
    seen = set()
    while True:
        reached = fanout(netlist, net)
        next_flops = [(name, reached[load_net]) for load_net in reached
                      for name, pin in netlist.loads.get(load_net, [])
                      if pin == 'SI' and SCAN_FLOP.match(netlist.master(name))]
        at_tail = tail in reached
        place = f'after {flops[-1]}' if flops else f'at scan_in[{index}]'
        if at_tail and next_flops:
            raise ChainError(f'chain {index} reaches both scan_out[{index}] and {next_flops[0][0]} {place}')
        if at_tail:
            inversions ^= reached[tail] ^ tail_inversions
            break
        if not next_flops:
            raise ChainError(f'chain {index} is broken {place}: no scan input or scan_out[{index}] follows')
        if len(next_flops) > 1:
            raise ChainError(f'chain {index} forks {place} into {", ".join(name for name, _ in next_flops[:3])}')
        name, path_inversions = next_flops[0]
        if name in seen:
            raise ChainError(f'chain {index} loops back to {name}')
        seen.add(name)
        flops.append(name)
        inversions ^= path_inversions ^ 1
        net = netlist.pin(name, 'QN')
        if net is None:
            raise ChainError(f'chain {index} is broken after {name}: QN is not connected')
    return flops, inversions


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def read_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r'(\d+) (\S+)', line.strip())
            if not match:
                raise ChainError(f'{path} line {number} is unreadable: {line.strip()}')
            chains.setdefault(int(match.group(1)), []).append(match.group(2).replace('\\', ''))
    return chains


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, default=9)
    parser.add_argument('--clocks', default='clk,clk,clk,clk,clk,clk,clk,clk,pclk',
                        help='clock port of each chain')
    parser.add_argument('--list', help='chain order written by the stitching step')
    parser.add_argument('--output', required=True, help='chain, length and polarity for the testbench')
    arguments = parser.parse_args()

    clocks_expected = arguments.clocks.split(',')
    errors = []
    rows = []
    try:
        netlist = Netlist(arguments.netlist)
        expected = read_list(arguments.list) if arguments.list else None
    except (ChainError, OSError) as error:
        print(f'scan_chains: {error}')
        return 1

    roots = {}
    on_chain = set()
    for index in range(arguments.chains):
        try:
            flops, inversions = trace_chain(netlist, index)
            clocks = [clock_root(netlist, netlist.pin(name, 'CLK'), roots) for name in flops]
        except ChainError as error:
            errors.append(str(error))
            continue
        on_chain.update(flops)
        wrong = [(name, clock) for name, clock in zip(flops, clocks) if clock != clocks_expected[index]]
        if wrong:
            errors.append(f'chain {index}: {len(wrong)} flops not on {clocks_expected[index]}, '
                          f'first {wrong[0][0]} on {wrong[0][1]}')
        if expected is not None:
            order = expected.get(index, [])
            if flops != order:
                position = next((number for number, (traced, listed) in enumerate(zip(flops, order))
                                 if traced != listed), min(len(flops), len(order)))
                errors.append(f'chain {index}: order differs from {arguments.list} at flop {position} '
                              f'({len(flops)} traced, {len(order)} listed)')
        rows.append((index, len(flops), inversions, clocks_expected[index], flops[0] if flops else '-',
                     flops[-1] if flops else '-'))

    scan_flops = {name for name, (master, _pins) in netlist.instances.items() if SCAN_FLOP.match(master)}
    off_chain = sorted(scan_flops - on_chain)
    if off_chain and not errors:
        errors.append(f'{len(off_chain)} scan flops on no chain, first {off_chain[0]}')

    print(f'{"chain":>5} {"clock":<5} {"flops":>6} {"polarity":<10} head / tail')
    for index, length, inversions, clock, head, tail in rows:
        print(f'{index:>5} {clock:<5} {length:>6} {"inverting" if inversions else "true":<10} {head} / {tail}')
    print(f'scan_chains: {len(on_chain)} of {len(scan_flops)} scan flops traced'
          + ('' if expected is not None else ', order not compared'))

    with open(arguments.output, 'w') as handle:
        for index, length, inversions, _clock, _head, _tail in rows:
            handle.write(f'{index} {length} {inversions}\n')

    for error in errors:
        print(f'scan_chains: {error}')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
