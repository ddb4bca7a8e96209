#!/usr/bin/env python3
"""Design file of the ECO: the release design file with its sources, bench and model taken from the patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources", help="folder that holds the patched copy, relative to the project's root")
parser.add_argument("--extend", nargs=2, action="append", default=[], metavar=("RUN", "PLUSARGS"),
                    help="plusargs that the ECO adds to one of the bench's runs")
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
print(json.dumps(design, indent=2))
