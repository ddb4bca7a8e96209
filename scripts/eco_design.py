#!/usr/bin/env python3
"""Design file of the ECO: the release design file with its sources, bench and model taken from the patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources", help="folder that holds the patched copy, relative to the project's root")
parser.add_argument("--run", action="append", default=[], help="bench run that the ECO adds, as its plusargs")
arguments = parser.parse_args()

with open(arguments.design) as file:
    design = json.load(file)


def moved(path):
    return f"{arguments.sources}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] += arguments.run
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
