#!/usr/bin/env python3
"""Cell density of each floorplan region and where each unit's cells lie, from a layout's cell table."""

import argparse
import sys
from collections import defaultdict

from layout_data import Box, CannotRun, core_of, read_cells, read_frame

HEADER_RING_UM = 12.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("cells", help="cell table of the layout, from scripts/hot_spots.tcl")
parser.add_argument("--def", dest="def_file", required=True, help="layout with the die and the keep-out")
parser.add_argument("--units", nargs="+", default=["u_sched", "u_merge", "u_update", "u_header", "u_intake",
                                                   "u_ring", "u_mbist"])
arguments = parser.parse_args()


def fail(message):
    print(f"region-density: {message}")
    print("region-density: cannot run")
    sys.exit(1)


try:
    die, keepouts = read_frame(arguments.def_file)
    cells = read_cells(arguments.cells)
except CannotRun as error:
    fail(error)
if len(keepouts) != 1:
    fail(f"{arguments.def_file} has {len(keepouts)} placement blockages, expected the monitor's one")
keepout = keepouts[0]
core = core_of(die)
macros = [cell for cell in cells.values() if cell.kind == "macro"]
state = [cell.box for cell in macros if cell.master == "fakeram7_128x64"]
context = [cell.box for cell in macros if cell.master == "fakeram7_256x34"]
if len(state) != 8 or len(context) != 4:
    fail(f"expected 8 state and 4 context banks, found {len(state)} and {len(context)}")

# Regions
# Columns of the bank floorplan from west to east, then the east part split at the top of the context banks.
# A cell counts in the first region that holds its centre.
west = Box(min(b.left for b in state), min(b.bottom for b in state), min(b.right for b in state),
           max(b.top for b in state))
east = Box(max(b.left for b in state), west.bottom, max(b.right for b in state), west.top)
context_top = max(b.top for b in context)
context_left = min(b.left for b in context)
context_right = max(b.right for b in context)
header = keepout.grown(HEADER_RING_UM)
regions = [
    ("west strip", [Box(core.left, core.bottom, west.left, core.top)]),
    ("west column, above and below", [Box(west.left, core.bottom, west.right, west.bottom),
                                      Box(west.left, west.top, west.right, core.top)]),
    ("spine", [Box(west.right, core.bottom, east.left, core.top)]),
    ("east column, above and below", [Box(east.left, core.bottom, east.right, east.bottom),
                                      Box(east.left, east.top, east.right, core.top)]),
    ("context row and channels", [Box(east.right, core.bottom, context_right, context_top)]),
    ("east strip beside the context row", [Box(context_right, core.bottom, core.right, context_top)]),
    ("header ring around the keep-out", [Box(max(header.left, east.right), max(header.bottom, context_top),
                                             min(header.right, core.right), min(header.top, core.top))]),
    ("rest east of the east column", [Box(east.right, context_top, core.right, core.top)]),
]


def region_of(x, y):
    for name, boxes in regions:
        if any(box.contains(x, y) for box in boxes):
            return name
    return None


# Free area of each region on a grid of 0.25 um pixels, less macros and the keep-out
PIXEL_UM = 0.25
free = defaultdict(float)
blocked = [macro.box for macro in macros] + [keepout]
columns = int((core.right - core.left) / PIXEL_UM)
rows = int((core.top - core.bottom) / PIXEL_UM)
for row in range(rows):
    y = core.bottom + (row + 0.5) * PIXEL_UM
    for column in range(columns):
        x = core.left + (column + 0.5) * PIXEL_UM
        if any(box.contains(x, y) for box in blocked):
            continue
        name = region_of(x, y)
        if name:
            free[name] += PIXEL_UM * PIXEL_UM

cell_area = defaultdict(float)
unit_area = defaultdict(lambda: defaultdict(float))
unit_total = defaultdict(float)
for cell in cells.values():
    if cell.kind == "macro":
        continue
    name = region_of(*cell.centre)
    if name and not keepout.contains(*cell.centre):
        cell_area[name] += cell.box.area()
        unit_area[name][cell.unit] += cell.box.area()
    unit_total[cell.unit] += cell.box.area()

print(f"region-density: {'region':36s} {'free um2':>9s} {'cells um2':>9s} {'density':>7s}  "
      + "  ".join(f"{unit:>8s}" for unit in arguments.units))
for name, boxes in regions:
    density = cell_area[name] / free[name] if free[name] > 0 else float("nan")
    shares = [unit_area[name][unit] / unit_total[unit] if unit_total[unit] else 0.0 for unit in arguments.units]
    print(f"region-density: {name:36s} {free[name]:9.0f} {cell_area[name]:9.0f} {100 * density:6.1f}%  "
          + "  ".join(f"{100 * share:7.1f}%" for share in shares))
print("region-density: unit shares are of each unit's cell area; "
      + ", ".join(f"{unit} {unit_total[unit]:.0f} um2" for unit in arguments.units))
