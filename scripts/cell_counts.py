#!/usr/bin/env python3
# ==========================================================================
# cell_counts.py
# Synthesized cell counts by unit, from Yosys reports
# ==========================================================================

import re
import sys

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

UNITS = [
    ("Digit stages",                         r"mau_digit_stage"),
    ("Array sequencer, quotient, add/sub",   r"mau_array(_quotient)?\$"),
    ("Contexts and scheduler",               r"mau_(context|scheduler)\$"),
    ("Operand bank slices",                  r"mau_operand_bank\$"),
    ("Load and store engine",                r"mau_load_store\$"),
    ("Core port",                            r"mau_core_port\$"),
    ("APB register file and bridge",         r"mau_(regfile|apb_bridge)\$"),
    ("Clock gates, synchronizers",           r"mau_(clock_gate|sync|reset_sync)\$"),
    ("Working-bank wrappers",                r"mau_working_bank\$"),
]

BUFFER = re.compile(r"^(BUF|TIE|HB)")


def local_counts(path):
    """Cells of each module instance, without submodules, buffers apart."""
    counts = {}
    module = None
    for line in open(path):
        if line.startswith("=== design hierarchy ==="):
            break
        head = re.match(r"^=== (\S+) ===", line)
        if head:
            module = head.group(1)
            counts[module] = [0, 0]
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.E+-]+\s+(\S+_ASAP7_75t_\S+)$", line)
        if module and cell:
            number = int(cell.group(1))
            counts[module][1 if BUFFER.match(cell.group(2)) else 0] += number
    if not counts:
        sys.exit(f"cell_counts: no module statistics in {path}")
    return counts


def by_unit(path):
    counts = local_counts(path)
    table = {}
    for name, pattern in UNITS + [("Top level", r"^mau$")]:
        table[name] = [0, 0]
    for module, (logic, buffers) in counts.items():
        for name, pattern in UNITS + [("Top level", r"^mau$")]:
            if re.search(pattern, module):
                table[name][0] += logic
                table[name][1] += buffers
                break
        else:
            sys.exit(f"cell_counts: module {module} belongs to no unit")
    return table


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: cell_counts.py LABEL SYNTH_STAT [LABEL SYNTH_STAT ...]")
    columns = [(sys.argv[i], by_unit(sys.argv[i + 1])) for i in range(1, len(sys.argv), 2)]
    names = [name for name, _ in UNITS] + ["Top level"]
    width = max(len(n) for n in names + ["Total"])
    rule = "=" * width + "".join(" " + "=" * 18 for _ in columns)
    print(rule)
    print("Unit".ljust(width) + "".join(f" {label:<18}" for label, _ in columns))
    print(rule)
    for name in names:
        row = name.ljust(width)
        for _, table in columns:
            logic, buffers = table[name]
            row += f" {logic:>7,} + {buffers:>6,}   "
        print(row.rstrip())
    row = "Total".ljust(width)
    for _, table in columns:
        logic = sum(v[0] for v in table.values())
        buffers = sum(v[1] for v in table.values())
        row += f" {logic:>7,} + {buffers:>6,}   "
    print(row.rstrip())
    print(rule)


if __name__ == "__main__":
    main()
