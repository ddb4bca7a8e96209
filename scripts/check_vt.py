#!/usr/bin/env python3
"""Share of SLVT cells in a netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares_used import SparesUsedError, read_spares_used  # noqa: E402

LIMIT_PCT = 35.0
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_\d+_\d+_\w+")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change uses")
arguments = parser.parse_args()

try:
    text = Path(arguments.netlist).read_text()
    used = read_spares_used(arguments.spares_used)
except (OSError, SparesUsedError) as error:
    print(f"  vt: {error}")
    print(f"check vt: FAIL cannot run {LIMIT_PCT:g}%")
    sys.exit(1)

# Cells by threshold flavour
# Spare cells count like any other, and are printed apart, used and unused.
counts = {}
spares = set()
for cell, name in INSTANCE.findall(text):
    if cell in KEYWORDS or PHYSICAL.match(cell):
        continue
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
    if match:
        counts[match[1]] = counts.get(match[1], 0) + 1
        if SPARE.fullmatch(name):
            spares.add(name)

total = sum(counts.values())
if not total:
    print(f"  vt: no kit cells in {arguments.netlist}")
    print(f"check vt: FAIL cannot run {LIMIT_PCT:g}%")
    sys.exit(1)
share = 100.0 * counts.get("SL", 0) / total
print(f"  vt: {total} cells, {counts.get('SL', 0)} SLVT, {counts.get('L', 0)} LVT, {counts.get('R', 0)} RVT")
print(f"  vt: {len(spares)} of the cells are spare cells{f', {len(spares & set(used))} of them used' if used else ''}")
strangers = sorted(set(used) - spares)
for name in strangers[:10]:
    print(f"  vt: {name} is listed as a used spare but is not a spare cell of the netlist")
passed = share <= LIMIT_PCT and not strangers
print(f"check vt: {'PASS' if passed else 'FAIL'} {share:.1f}% {LIMIT_PCT:g}%")
sys.exit(0 if passed else 1)
