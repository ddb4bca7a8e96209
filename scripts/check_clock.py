#!/usr/bin/env python3
"""Clock skew and insertion delay of clk at SS and FF, from the clock report's summary lines."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares_used import SparesUsedError, read_spares_used  # noqa: E402

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0
CORNERS = ("SS", "FF")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "ss": "SS", "ff": "FF"}
LINE = re.compile(r"^clock: skew_ps (\S+) latency_ps (\S+) corner (\S+)\s*$")
SPARE_LINE = re.compile(r"^clock: spare_sinks (\d+) latest_ps (\S+) corner (\S+)\s*$")
USED_LINE = re.compile(r"^clock: used_spares (\d+) flops (\d+) sinks (\d+) unknown (\d+)\s*$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("log")
parser.add_argument("--status", type=int, default=0, help="exit status of the run that wrote the log")
parser.add_argument("--spares-used", help="list of the spare cells that a metal-only change uses")
arguments = parser.parse_args()

# Figures by corner
# Spare flops are sinks like any other register, so their latest arrival can never lie beyond the insertion
# delay of all sinks. A log where it does was written without them.
figures = {}
spares = {}
used_report = None
problems = []
try:
    used = read_spares_used(arguments.spares_used)
except SparesUsedError as error:
    used = {}
    problems.append(str(error))
try:
    with open(arguments.log) as log:
        for line in log:
            if line.startswith("clock: used_spares"):
                match = USED_LINE.match(line)
                if match:
                    used_report = tuple(int(field) for field in match.groups())
                else:
                    problems.append(f"unreadable line '{line.strip()}'")
                continue
            if line.startswith("clock: spare_sinks"):
                match = SPARE_LINE.match(line)
                target = spares
            elif line.startswith("clock: skew_ps"):
                match = LINE.match(line)
                target = figures
            else:
                continue
            if not match:
                problems.append(f"unreadable line '{line.strip()}'")
                continue
            corner = CORNER_NAMES.get(match[3].lower(), match[3].upper())
            try:
                target[corner] = (float(match[1]), float(match[2]))
            except ValueError:
                problems.append(f"unreadable line '{line.strip()}'")
except OSError as error:
    problems.append(str(error))
for corner, (count, latest) in spares.items():
    if corner in figures and latest > figures[corner][1] + 0.05:
        problems.append(f"{int(count)} spare flops reach {latest:.1f} ps at {corner}, after the insertion delay "
                        f"of {figures[corner][1]:.1f} ps over all sinks")

# Used spare flops
# The report must have been written with the same list, and every listed flop must be a sink of clk.
if used and used_report is None:
    problems.append(f"{len(used)} spares are used, but the report was written without a used-spare list")
elif used_report and not used:
    problems.append(f"the report was written with {used_report[0]} used spares, but no list was given here")
elif used_report:
    listed, flops, sinks, unknown = used_report
    if listed != len(used):
        problems.append(f"the report was written with {listed} used spares, the list here has {len(used)}")
    if unknown:
        problems.append(f"{unknown} used spares are not in the layout")
    if sinks != flops:
        problems.append(f"{flops - sinks} of {flops} used spare flops are not sinks of clk")
if arguments.status:
    problems.append(f"the clock report ended with status {arguments.status}, see {arguments.log}")
for corner in CORNERS:
    if corner not in figures:
        problems.append(f"no figures for {corner}")

for problem in problems:
    print(f"  clock: {problem}")
if problems:
    print(f"check clock-skew: FAIL cannot run {SKEW_LIMIT_PS:g}ps")
    print(f"check clock-insertion: FAIL cannot run {INSERTION_LIMIT_PS:g}ps")
    sys.exit(1)

# Worst corner of each
for corner in CORNERS:
    skew, insertion = figures[corner]
    line = f"  clock: {corner} skew {skew:.1f} ps, insertion {insertion:.1f} ps"
    if corner in spares:
        line += f", spare flops {int(spares[corner][0])} up to {spares[corner][1]:.1f} ps"
    print(line)
if used_report:
    print(f"  clock: {used_report[1]} used spare flops counted as registers")
skew = max(figures[corner][0] for corner in CORNERS)
insertion = max(figures[corner][1] for corner in CORNERS)
skew_passed = skew <= SKEW_LIMIT_PS
insertion_passed = insertion <= INSERTION_LIMIT_PS
print(f"check clock-skew: {'PASS' if skew_passed else 'FAIL'} {skew:.1f}ps {SKEW_LIMIT_PS:g}ps")
print(f"check clock-insertion: {'PASS' if insertion_passed else 'FAIL'} {insertion:.1f}ps {INSERTION_LIMIT_PS:g}ps")
sys.exit(0 if skew_passed and insertion_passed else 1)
