#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py
# Changed register cones from the patched synthesis
# ==========================================================================

import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

PATTERNS = 4096
ALL_ONES = (1 << PATTERNS) - 1


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.macro = False

    def truth_table(self, pin):
        function = self.outputs.get(pin)
        if function is None:
            return None
        rows = []
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> index) & 1 for index, name in enumerate(self.inputs)}
            rows.append(function(values, 1))
        return tuple(rows)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\sA-Za-z0-9_()~&|^]+", expression):
        raise ValueError(f"unsupported Liberty function {text!r}")
    code = compile(expression, "<liberty>", "eval")

    def function(values, mask):
        return eval(code, {"__builtins__": {}}, values) & mask

    return function


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close == -1:
            raise ValueError("unbalanced Liberty group")
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def groups(text, kinds):
    """Groups of the given kinds at the top level of text, as (kind, name, body)."""
    found = []
    pattern = re.compile(r"\b(" + "|".join(kinds) + r")\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = group_end(text, match.end())
        found.append((match.group(1), match.group(2).strip().strip('"'), text[match.end():end - 1]))
        position = end


def attributes(body):
    """Simple attributes of a group, nested groups left out."""
    flat = []
    depth = 0
    position = 0
    for brace in re.finditer(r"[{}]", body):
        if depth == 0:
            flat.append(body[position:brace.start()])
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    if depth == 0:
        flat.append(body[position:])
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^\";\n]*)\"?\s*;", "".join(flat)))


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        library = text[text.index("{") + 1:]
        bus_types = {}
        for _, name, body in groups(library, ["type"]):
            bus_types[name] = int(attributes(body).get("bit_width", "1"))
        for _, cell_name, body in groups(library, ["cell"]):
            master = Master(cell_name)
            inner = groups(body, ["pin", "bus", "ff", "latch", "statetable", "memory"])
            master.sequential = any(kind in ("ff", "latch", "statetable") for kind, _, _ in inner)
            master.macro = any(kind == "memory" for kind, _, _ in inner)
            for kind, name, pin_body in inner:
                if kind not in ("pin", "bus"):
                    continue
                values = attributes(pin_body)
                direction = values.get("direction")
                if direction not in ("input", "output"):
                    continue
                names = [name]
                if kind == "bus":
                    width = bus_types.get(values.get("bus_type"), 1)
                    names = [f"{name}[{index}]" for index in range(width)]
                for pin in names:
                    if values.get("clock") == "true":
                        master.clocks.add(pin)
                    if direction == "input":
                        master.inputs.append(pin)
                    elif "function" in values and not master.sequential and not master.macro:
                        master.outputs[pin] = compile_function(values["function"])
                    else:
                        master.outputs[pin] = None
            masters.setdefault(master.name, master)
    return masters


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

class Netlist:
    """Flat netlist: cells by name, each a master and its pins' nets."""

    def __init__(self):
        self.cells = {}
        self.places = {}
        self.keep = set()
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def index(self, masters):
        for name, (master_name, pins) in self.cells.items():
            master = masters.get(master_name)
            if master is None:
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in master.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def plain(name):
    return name.replace("\\", "")


def read_layout_netlist(path):
    netlist = Netlist()
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "I":
                current = fields[1]
                netlist.cells[current] = (fields[2], {})
                netlist.places[current] = (float(fields[3]), float(fields[4]))
                if fields[5] == "1":
                    netlist.keep.add(current)
            elif fields[0] == "P":
                netlist.cells[current][1][fields[1]] = None if fields[2] == "-" else fields[2]
            elif fields[0] == "B":
                netlist.ports[fields[1]] = (fields[2].lower(), None if fields[3] == "-" else fields[3])
    return netlist


def read_synthesis(path, liberty, top):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "synth.json")
        script = "".join(f"read_liberty -lib {name}; " for name in liberty)
        script += f"read_verilog {path}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json {output}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(output) as handle:
            design = json.load(handle)
    module = design["modules"][top]
    netlist = Netlist()

    def net_of(bit):
        return bit if isinstance(bit, str) else f"n{bit}"

    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                pins[pin] = net_of(bits[0])
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{index}]"] = net_of(bit)
        netlist.cells[name] = (cell["type"], pins)
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            bit_name = name if len(bits) == 1 else f"{name}[{index}]"
            netlist.ports[bit_name] = (port["direction"], net_of(bit))
    netlist.names = {}
    for name, wire in module["netnames"].items():
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int) and not name.startswith("$"):
                netlist.names.setdefault(f"n{bit}", name if len(wire["bits"]) == 1 else f"{name}[{index}]")
    return netlist


# --------------------------------------------------------------------------
# Random simulation
# --------------------------------------------------------------------------

def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < PATTERNS:
        words.append(int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little"))
        counter += 1
    value = 0
    for word in words:
        value = (value << 256) | word
    return value & ALL_ONES


class Simulator:
    """Values of nets over random patterns. Registers, macros and inputs are
    free variables named by instance and pin, so that both netlists share them."""

    def __init__(self, netlist, masters, held, aliases=None):
        self.netlist = netlist
        self.masters = masters
        self.aliases = aliases or {}
        self.values = {"0": 0, "1": ALL_ONES}
        for name, (direction, net) in netlist.ports.items():
            if direction == "input" and net is not None and net not in self.values:
                self.values[net] = ALL_ONES if held.get(name) == 1 else 0 if name in held else random_word("port:" + name)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = random_word("open:" + current)
                stack.pop()
                continue
            cell, pin = driver
            master_name, pins = self.netlist.cells[cell]
            master = self.masters[master_name]
            function = master.outputs.get(pin)
            if function is None:
                name = self.aliases.get(plain(cell), plain(cell))
                self.values[current] = random_word("state:" + name + "/" + pin)
                stack.pop()
                continue
            missing = [pins.get(name) for name in master.inputs
                       if pins.get(name) is not None and pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for name in master.inputs:
                net_name = pins.get(name)
                inputs[name] = self.values[net_name] if net_name is not None else random_word("open:" + cell + "/" + name)
            self.values[current] = function(inputs, ALL_ONES)
            stack.pop()
        return self.values[net]


# --------------------------------------------------------------------------
# Compare points
# --------------------------------------------------------------------------

def compare_points(netlist, masters):
    """Data pins of registers, clock gates and macros, by plain name."""
    points = {}
    for name, (master_name, pins) in netlist.cells.items():
        master = masters.get(master_name)
        if master is None or not (master.sequential or master.macro):
            continue
        for pin in master.inputs:
            if pin in master.clocks or pins.get(pin) is None:
                continue
            points[(plain(name), pin)] = (name, pins[pin])
    return points


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Changed register cones from the patched synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist dump of the frozen layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="mau")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from target to a spare, um")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)

    layout = read_layout_netlist(args.layout)
    layout.index(masters)
    synth = read_synthesis(args.synth, args.liberty, args.top)
    synth.index(masters)
    for netlist in (layout, synth):
        unknown = {master for master, _ in netlist.cells.values() if master not in masters}
        signal = [name for name in unknown if any(
            pins for cell, (master, pins) in netlist.cells.items() if master == name)]
        if signal:
            sys.exit(f"eco_cones: no Liberty view of {', '.join(sorted(signal))}")

    layout_sim = Simulator(layout, masters, held)
    layout_points = compare_points(layout, masters)
    synth_points = compare_points(synth, masters)

    # Registers that synthesis named by number can take another number in
    # the patched netlist. Each is paired with an unpaired layout register of
    # the same next state, and pairing repeats while it finds more.
    aliases = {}

    def unpaired(points, other):
        cells = collections.defaultdict(dict)
        for (name, pin), (_, net) in points.items():
            if (name, pin) not in other:
                cells[name][pin] = net
        return cells

    while True:
        synth_sim = Simulator(synth, masters, held, aliases)
        renamed = {(aliases.get(name, name), pin): value for (name, pin), value in synth_points.items()}
        synth_left = unpaired({key: synth_points[key] for key in synth_points
                               if (aliases.get(key[0], key[0]), key[1]) not in layout_points}, {})
        layout_left = unpaired(layout_points, renamed)
        # Scan pins of the layout are left out, as the synthesis has none.
        by_state = collections.defaultdict(list)
        for name, pins in sorted(synth_left.items()):
            names = tuple(sorted(pins))
            if names in by_state:
                continue
            for layout_name, layout_pins in sorted(layout_left.items()):
                if all(pin in layout_pins for pin in names):
                    state = tuple(layout_sim.value(layout_pins[pin]) for pin in names)
                    by_state[(names, state)].append(layout_name)
            by_state[names] = True
        found = 0
        for name, pins in sorted(synth_left.items()):
            names = tuple(sorted(pins))
            state = tuple(synth_sim.value(pins[pin]) for pin in names)
            if by_state.get((names, state)):
                aliases[name] = plain(by_state[(names, state)].pop(0))
                found += 1
        if not found:
            break
    if synth_left:
        sys.exit("eco_cones: registers or macros absent from the layout: " + ", ".join(sorted(synth_left)[:20]))

    # Changed compare points
    changed = []
    for (name, pin), (_, net) in sorted(synth_points.items()):
        layout_name, layout_net = layout_points[(aliases.get(name, name), pin)]
        if synth_sim.value(net) != layout_sim.value(layout_net):
            changed.append((layout_name, pin, net))

    # Layout nets by name, for reuse. Random patterns alone once paired an
    # enable with a gate that differs from it only on a rare register write,
    # so a synthesized net is reused only where the layout has a net of the
    # same name and value.
    layout_by_name = {}
    for net in list(layout.drivers) + [net for _, net in layout.ports.values() if net is not None]:
        layout_by_name.setdefault(plain(net), net)

    def movable(cell):
        master_name = layout.cells[cell][0]
        master = masters[master_name]
        return (not master.sequential and not master.macro and cell not in layout.keep
                and len(master.inputs) == 1 and len(master.outputs) == 1
                and master.truth_table(next(iter(master.outputs))) == (0, 1))

    # Attach points: each changed pin, moved back through a chain of
    # buffers and delay cells that serve it alone, so that its hold
    # buffers stay on the new cone.
    attach = []
    for register, pin, net in changed:
        cell, cell_pin = register, pin
        while True:
            layout_net = layout.cells[cell][1][cell_pin]
            driver = layout.drivers.get(layout_net)
            if driver is None or len(layout.loads[layout_net]) != 1 or not movable(driver[0]):
                break
            cell = driver[0]
            cell_pin = masters[layout.cells[cell][0]].inputs[0]
        attach.append((register, pin, net, cell, cell_pin))

    # Cone copy: a net of the patched synthesis that has a layout net of its
    # name and value is taken from the layout, any other is rebuilt from its
    # driver.
    copies = {}
    reused = {}
    order = []

    def resolve(net):
        if net in copies or net in reused:
            return
        if net in ("0", "1"):
            sys.exit("eco_cones: a changed cone needs a constant, which is not handled")
        name = synth.names.get(net, net)
        match = layout_by_name.get(name)
        if match is not None and synth_sim.value(net) == layout_sim.value(match):
            reused[net] = [match]
            return
        driver = synth.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_cones: synthesized net {synth.names.get(net, net)} has no driver and no layout match")
        cell, pin = driver
        master = masters[synth.cells[cell][0]]
        if master.sequential or master.macro:
            sys.exit(f"eco_cones: {cell} is a register or macro absent from the layout")
        copies[net] = cell
        for input_pin in master.inputs:
            resolve(synth.cells[cell][1][input_pin])
        order.append(net)

    for register, pin, net, cell, cell_pin in attach:
        resolve(net)

    # New names take the scope of their synthesized cell, with brackets
    # escaped as the layout's flattened names have them.
    def scope(cell):
        if "/" not in cell:
            return ""
        return cell.rsplit("/", 1)[0].replace("[", "\\[").replace("]", "\\]") + "/"

    cell_names = {}
    net_names = {}
    for index, net in enumerate(order):
        cell = copies[net]
        cell_names[net] = f"{scope(cell)}{args.prefix}{index}"
        net_names[net] = f"{scope(cell)}{args.prefix}net_{index}"

    # Reused nets: the candidate whose driver lies nearest the load, delay
    # cells last
    def nearest(candidates, point):
        def cost(net):
            cell = layout.drivers[net][0]
            x, y = layout.places[cell]
            delay = masters[layout.cells[cell][0]].name.startswith("HB")
            return abs(x - point[0]) + abs(y - point[1]) + (1000.0 if delay else 0.0)
        return min(candidates, key=cost)

    def source_net(net, point):
        if net in copies:
            return net_names[net]
        return nearest(reused[net], point)

    # Free spares: cells of the spare pattern with every output open
    pattern = re.compile("^" + re.escape(args.spares).replace("\\*", ".*") + "$")
    free_spares = {}
    for cell, (master_name, pins) in layout.cells.items():
        master = masters.get(master_name)
        if master is None or not pattern.match(plain(cell)) or not master.inputs:
            continue
        if all(pins.get(pin) is None for pin in master.outputs):
            free_spares[cell] = master

    def function_of(master):
        return (tuple(sorted(master.inputs)),
                tuple((pin, master.truth_table(pin)) for pin in sorted(master.outputs)))

    # Places, loads first: each cell aims at the centre of its loads
    def centres(fixed):
        points = collections.defaultdict(list)
        for register, pin, net, cell, cell_pin in attach:
            if net in copies:
                points[net].append(layout.places[cell])
        result = {}
        for net in reversed(order):
            if not points[net]:
                sys.exit(f"eco_cones: new cell for {synth.names.get(net, net)} has no load")
            result[net] = fixed.get(net) or (sum(x for x, _ in points[net]) / len(points[net]),
                                             sum(y for _, y in points[net]) / len(points[net]))
            cell = copies[net]
            for input_pin in masters[synth.cells[cell][0]].inputs:
                source = synth.cells[cell][1][input_pin]
                if source in copies:
                    points[source].append(result[net])
        return result

    # Spares of the same function within reach, the closest pairs first.
    # New cells then aim again at the final places of their loads.
    targets = centres({})
    pairs = []
    for net in order:
        master = masters[synth.cells[copies[net]][0]]
        for spare, spare_master in free_spares.items():
            if function_of(spare_master) != function_of(master):
                continue
            x, y = layout.places[spare]
            distance = abs(x - targets[net][0]) + abs(y - targets[net][1])
            if distance <= args.reach:
                pairs.append((distance, net, spare))
    spare_of = {}
    for distance, net, spare in sorted(pairs):
        if net not in spare_of and spare not in spare_of.values():
            spare_of[net] = spare
    places = centres({net: layout.places[spare] for net, spare in spare_of.items()})

    # Patch
    with open(args.patch, "w") as handle:
        handle.write("# Written by eco/eco_cones.py\n")
        for net in order:
            cell = copies[net]
            master_name, pins = synth.cells[cell]
            master = masters[master_name]
            output_pin = next(pin for pin in master.outputs if pins.get(pin) == net)
            if net in spare_of:
                spare = spare_of[net]
                x, y = layout.places[spare]
                handle.write(f"spare {spare} {layout.cells[spare][0]} {x:.3f} {y:.3f} {plain(cell)}\n")
                name = spare
            else:
                x, y = places[net]
                handle.write(f"cell {cell_names[net]} {master_name} {x:.3f} {y:.3f} {plain(cell)}\n")
                name = cell_names[net]
            handle.write(f"net {net_names[net]}\n")
            handle.write(f"connect {name} {output_pin} {net_names[net]}\n")
            for input_pin in master.inputs:
                handle.write(f"connect {name} {input_pin} {source_net(pins[input_pin], places[net])}\n")
        for register, pin, net, cell, cell_pin in attach:
            point = layout.places[cell]
            handle.write(f"attach {cell} {cell_pin} {source_net(net, point)} {register} {pin}\n")

    # Report
    with open(args.report, "w") as handle:
        handle.write("# Written by eco/eco_cones.py\n")
        handle.write(f"{'Compare points':<40} {len(synth_points):>8}\n")
        handle.write(f"{'Changed':<40} {len(changed):>8}\n")
        handle.write(f"{'Registers paired by next state':<40} {len(aliases):>8}\n")
        handle.write(f"{'Cells copied from the synthesis':<40} {len(order):>8}\n")
        handle.write(f"{'Of them on spares':<40} {len(spare_of):>8}\n")
        handle.write(f"{'Nets taken from the layout':<40} {len(reused):>8}\n")
        handle.write("\n# Synthesized register, layout register\n")
        for name, layout_name in sorted(aliases.items()):
            handle.write(f"{name} {layout_name}\n")
        handle.write("\n# Changed pin, attach point\n")
        for register, pin, net, cell, cell_pin in attach:
            handle.write(f"{register}/{pin} {cell}/{cell_pin}\n")
        handle.write("\n# Synthesized cell, master, placed as, x, y\n")
        for net in order:
            cell = copies[net]
            x, y = places[net]
            handle.write(f"{plain(cell)} {synth.cells[cell][0]} {spare_of.get(net, cell_names[net])} {x:.1f} {y:.1f}\n")
    print(f"eco_cones: {len(changed)} of {len(synth_points)} compare points changed, "
          f"{len(order)} cells to add, {len(spare_of)} of them on spares")


if __name__ == "__main__":
    main()
