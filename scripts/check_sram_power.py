#!/usr/bin/env python3
"""Power of every SRAM instance in the sign-off power table."""

import argparse
import sys
import tomllib
from pathlib import Path

SRAM_COUNT = 12
SRAM_CELLS = ("fakeram7_128x64", "fakeram7_256x34")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
parser.add_argument("--config", default="signoff/ackgen.toml")
parser.add_argument("--limit-mw", type=float, default=3.0, help="least power of each SRAM at one access per cycle")
arguments = parser.parse_args()
LIMIT_MW = arguments.limit_mw


def fail(message):
    print(f"  sram-power: {message}")
    print(f"check sram-power: FAIL cannot run {LIMIT_MW:g}mW")
    sys.exit(1)


# Power added to each macro
# The table holds what the timer computed from the workload. Sign-off then adds power.macro_mw to each macro
# before the IR analysis, so that share is added here too.
added = {}
pending = [Path(arguments.config)]
try:
    while pending:
        config = tomllib.loads(pending.pop().read_text())
        added |= config.get("power", {}).get("macro_mw", {})
        included = config.get("include", [])
        pending += [Path(path) for path in ([included] if isinstance(included, str) else included)]
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"configuration: {error}")

# Power by SRAM
powers = {}
try:
    lines = Path(arguments.table).read_text().splitlines()
except OSError as error:
    fail(str(error))
if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
    fail(f"{arguments.table} has no header of instance, cell ... total_w")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{arguments.table}:{number}: unreadable line")
    instance, cell = fields[:2]
    if cell not in SRAM_CELLS:
        continue
    try:
        powers[instance] = (float(fields[5]) * 1e3, added.get(cell, 0.0))
    except ValueError:
        fail(f"{arguments.table}:{number}: unreadable power '{fields[5]}'")
if len(powers) != SRAM_COUNT:
    fail(f"{len(powers)} SRAM instances in {arguments.table}, expected {SRAM_COUNT}")

low = sorted(name for name, (workload, extra) in powers.items() if workload + extra < LIMIT_MW)
for name in low[:12]:
    workload, extra = powers[name]
    print(f"  sram-power: {name} {workload:.2f} + {extra:.2f} mW")
lowest = min(powers, key=lambda name: sum(powers[name]))
workload, extra = powers[lowest]
print(f"  sram-power: lowest {lowest}, {workload:.2f} mW from the workload and {extra:.2f} mW added")
print(f"check sram-power: {'FAIL' if low else 'PASS'} {workload + extra:.2f}mW {LIMIT_MW:g}mW")
sys.exit(1 if low else 0)
