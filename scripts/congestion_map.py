#!/usr/bin/env python3
"""Map of the routing demand of a placed design, with the crowded places of a global route marked on it."""

import argparse
import os
import re
import sys

import numpy

from layout_data import Box, CannotRun, core_of, read_frame
from layout_map import Map, draw

TILE_UM = 2.16

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="crowded places from check_routability, in the form of a DRC report")
parser.add_argument("--def", dest="def_file", required=True, help="placed design")
parser.add_argument("--picture", required=True)
arguments = parser.parse_args()


def cannot_run(message):
    print(f"congestion: cannot run ({message})")
    sys.exit(1)


# Macro sizes from the LEF files that the flow reads
def macro_sizes():
    sizes = {}
    for path in os.environ.get("LEF_FILES", "").split():
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name and name.startswith("fakeram"):
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotRun("no SRAM size in LEF_FILES")
    return sizes


# Places of instances and ports, and every signal net's pins
def read_design(path):
    scale = None
    places = {}
    macros = []
    nets = []
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section in ("COMPONENTS", "PINS"):
                name = text.split()[1]
                place = re.search(r"(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place:
                    places[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
                    if section == "COMPONENTS" and " fakeram" in text:
                        macros.append((name, text.split()[2]))
            elif section == "NETS":
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                nets.append([("PIN" if instance == "PIN" else instance, pin) for instance, pin in pins])
    if scale is None or not nets:
        raise CannotRun(f"{path} has no units or no nets")
    return places, macros, nets


try:
    die, keepouts = read_frame(arguments.def_file)
    places, macro_names, nets = read_design(arguments.def_file)
    sizes = macro_sizes()
except (CannotRun, OSError) as error:
    cannot_run(error)

# Demand by RUDY: each net's half perimeter spread evenly over its bounding box, in um of wire per um2
core = core_of(die)
columns = int(numpy.ceil((die.right - die.left) / TILE_UM))
rows = int(numpy.ceil((die.top - die.bottom) / TILE_UM))
demand = numpy.zeros((rows, columns))
for pins in nets:
    points = [places[pin if instance == "PIN" else instance] for instance, pin in pins
              if (pin if instance == "PIN" else instance) in places]
    if len(points) < 2:
        continue
    xs, ys = zip(*points)
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    width = max(right - left, TILE_UM)
    height = max(top - bottom, TILE_UM)
    density = (width + height) / (width * height)
    first_column, last_column = int(left // TILE_UM), int(min(left + width, die.right - 1e-6) // TILE_UM)
    first_row, last_row = int(bottom // TILE_UM), int(min(bottom + height, die.top - 1e-6) // TILE_UM)
    demand[first_row:last_row + 1, first_column:last_column + 1] += density

# Crowded places of the global route, as boxes in the report
crowded = []
try:
    with open(arguments.report) as stream:
        for line in stream:
            found = re.findall(r"\(\s*(-?[\d.]+)\s*,?\s*(-?[\d.]+)\s*\)", line)
            if len(found) >= 2:
                (x1, y1), (x2, y2) = found[:2]
                crowded.append(Box(float(x1), float(y1), float(x2), float(y2)))
except OSError as error:
    cannot_run(error)

high = float(numpy.quantile(demand[demand > 0], 0.99))
grid = [[float(value) for value in line] for line in demand]
worst_row, worst_column = numpy.unravel_index(numpy.argmax(demand), demand.shape)
labels = [(0.0, "0"), (0.5, f"{high / 2:.1f}"), (1.0, f"{high:.1f} um/um2")]
picture = Map(grid, die.left, die.bottom, TILE_UM, 0.0, high, labels=labels)
title = [f"routing demand (RUDY) of {arguments.def_file}",
         f"99th percentile {high:.1f} um/um2, worst {demand.max():.1f} at "
         f"{(worst_column + 0.5) * TILE_UM:.1f} {(worst_row + 0.5) * TILE_UM:.1f} um, "
         f"{len(crowded)} crowded places of the global route marked"]
outlines = []
for name, master in macro_names:
    x, y = places[name]
    width, height = sizes[master]
    outlines.append(Box(x, y, x + width, y + height))
draw(arguments.picture, title, picture, die, keepouts, [], outlines=outlines, marks=[(box, "") for box in crowded])
print(f"congestion: RUDY 99th percentile {high:.1f} um/um2, worst {demand.max():.1f} at "
      f"{(worst_column + 0.5) * TILE_UM:.1f} {(worst_row + 0.5) * TILE_UM:.1f} um, "
      f"{len(crowded)} crowded places, map {arguments.picture}")
