#!/usr/bin/env python3
# ==========================================================================
# macro_activity.py
# Macro port use and clock power from a sign-off run
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

EDGE_ENERGY_PJ = 1.345
ARRAY_MW = {"fakeram7_128x64": 1.0, "fakeregfile_128x64": 1.6}
CLOCK_PINS = {
    "fakeram7_128x64": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}


def fail(message):
    print(f"FAIL  macro_activity: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder (activity/ and power/)")
parser.add_argument("--register", action="append", default=[],
                    help="instance pattern of a register group to total")
args = parser.parse_args()
run = Path(args.run)

# --------------------------------------------------------------------------
# Activity and instance power
# --------------------------------------------------------------------------

activity_file = run / "activity" / "activity.tcl"
power_file = run / "power" / "instances.tsv"
for path in (activity_file, power_file):
    if not path.is_file():
        fail(f"{path} is missing")

activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# The setting loop at the end of the file is the sign-off run's own code.
lines = activity_file.read_text().splitlines()
loop = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
for line in lines[:loop]:
    match = pattern.match(line)
    if not match:
        fail(f"unparsed activity line: {line[:80]}")
    name = match.group(1).replace("\\", "")
    activity[name] = (float(match.group(2)), float(match.group(3)))

instances = []
with power_file.open() as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        fail(f"unexpected header in {power_file}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"unparsed power line: {line[:80]}")
        instances.append((fields[0], fields[1], float(fields[-1]) * 1e3))
total_mw = sum(power for _, _, power in instances)

clock_rate = activity.get("clk", (0.0, 0.0))[0]
if clock_rate <= 0.0:
    fail("no activity on clk")

# --------------------------------------------------------------------------
# Clock pins of each macro
# --------------------------------------------------------------------------

print(f"Run {run}: workload clock {clock_rate / 2e6:.0f} MHz, standard cells and macro pins {total_mw:.2f} mW")
print()
print(f"{'Macro':30} {'Pin':5} {'Enable':7} {'Share':>7} {'Pin mW':>8} {'Gated mW':>9} {'Macro mW':>9}")
groups = {}
saving = 0.0
for name, cell, power in sorted(instances):
    if cell not in CLOCK_PINS:
        continue
    path = name.replace("/", ".")
    group = groups.setdefault(cell, {"count": 0, "pin_mw": 0.0, "saving": 0.0})
    group["count"] += 1
    group["pin_mw"] += power
    for clock, enable in CLOCK_PINS[cell]:
        clock_key = f"{path}.{clock}"
        enable_key = f"{path}.{enable}"
        if clock_key not in activity or enable_key not in activity:
            fail(f"no activity on {clock_key} or {enable_key}")
        edges = activity[clock_key][0]
        share = activity[enable_key][1]
        now = edges * EDGE_ENERGY_PJ * 1e-9
        gated = clock_rate * share * EDGE_ENERGY_PJ * 1e-9
        group["saving"] += now - gated
        saving += now - gated
        print(f"{name:30} {clock:5} {enable:7} {share:7.4f} {now:8.3f} {gated:9.3f} {power:9.3f}")

print()
print(f"{'Group':20} {'Count':>5} {'Pin mW':>8} {'Array mW':>9} {'Saving mW':>10}")
for cell, group in groups.items():
    array = ARRAY_MW[cell] * group["count"]
    print(f"{cell:20} {group['count']:5d} {group['pin_mw']:8.2f} {array:9.2f} {group['saving']:10.2f}")
print(f"{'All clock pins':20} {'':5} {'':8} {'':9} {saving:10.2f}")

# --------------------------------------------------------------------------
# Register groups
# --------------------------------------------------------------------------

for text in args.register:
    expression = re.compile(text)
    members = [power for name, _, power in instances if expression.search(name)]
    if not members:
        fail(f"no instance matches {text}")
    print(f"Registers {text}: {len(members)} cells, {sum(members):.3f} mW")
