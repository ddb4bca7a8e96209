#!/usr/bin/env python3
"""Design file of the ECO or its speed grade: the release design file with its sources, bench and model taken from
the patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources", help="folder that holds the patched copy, relative to the project's root")
parser.add_argument("--extend", nargs=2, action="append", default=[], metavar=("RUN", "PLUSARGS"),
                    help="plusargs that the ECO adds to one of the bench's runs")
parser.add_argument("--clock", nargs=2, action="append", default=[], metavar=("PORT", "PERIOD_NS"),
                    help="a clock period of its own, for a speed grade")
parser.add_argument("--sdc", nargs="+", help="the flow's constraints, for a speed grade")
arguments = parser.parse_args()

with open(arguments.design) as file:
    design = json.load(file)


def moved(path):
    return f"{arguments.sources}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
runs = design["bench"]["plusargs"]
for run, plusargs in arguments.extend:
    if run not in runs:
        parser.error(f"the bench has no run {run}")
    runs[runs.index(run)] = f"{run} {plusargs}"
design["model"] = moved(design["model"])
for port, period in arguments.clock:
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if not clocks:
        parser.error(f"the design has no clock {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if arguments.sdc:
    design["flow"]["sdc"] = arguments.sdc
print(json.dumps(design, indent=2))
