#!/usr/bin/env python3
"""Share of SLVT cells in a netlist."""

import re
import sys
from pathlib import Path

LIMIT_PCT = 35.0
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_\d+_\d+_\w+")

if len(sys.argv) != 2:
    sys.exit("usage: check_vt.py NETLIST")

try:
    text = Path(sys.argv[1]).read_text()
except OSError as error:
    print(f"  vt: {error}")
    print(f"check vt: FAIL cannot run {LIMIT_PCT:g}%")
    sys.exit(1)

# Cells by threshold flavour
# Spare cells count like any other, and are printed apart.
counts = {}
spares = 0
for cell, name in INSTANCE.findall(text):
    if cell in KEYWORDS or PHYSICAL.match(cell):
        continue
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
    if match:
        counts[match[1]] = counts.get(match[1], 0) + 1
        spares += bool(SPARE.fullmatch(name))

total = sum(counts.values())
if not total:
    print(f"  vt: no kit cells in {sys.argv[1]}")
    print(f"check vt: FAIL cannot run {LIMIT_PCT:g}%")
    sys.exit(1)
share = 100.0 * counts.get("SL", 0) / total
print(f"  vt: {total} cells, {counts.get('SL', 0)} SLVT, {counts.get('L', 0)} LVT, {counts.get('R', 0)} RVT")
print(f"  vt: {spares} of the cells are spare cells")
passed = share <= LIMIT_PCT
print(f"check vt: {'PASS' if passed else 'FAIL'} {share:.1f}% {LIMIT_PCT:g}%")
sys.exit(0 if passed else 1)
