#!/usr/bin/env python3
"""Maps of the static IR drop per rail from a sign-off run, with the bumps and the keep-out."""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BIN_UM = 2.0
PAD_UM = 16.0
RAILS = ("VDD", "VSS")
COLOURS = ((0.0, 0x2040c0), (0.25, 0x20a0e0), (0.5, 0x40c040), (0.75, 0xf0d020), (1.0, 0xe02020))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run", help="folder of a sign-off run, holding ir/NET.voltage.csv")
parser.add_argument("out", help="folder for the pictures")
parser.add_argument("--def", dest="def_file", required=True, help="layout with the die and the keep-out")
parser.add_argument("--bumps", required=True, help="TOML file with power.sources per net")
parser.add_argument("--supply", type=float, default=0.7)
arguments = parser.parse_args()


class CannotRun(Exception):
    pass


# Worst drop per bin
def read_drops(path, nominal, die):
    columns = math.ceil(die.width() / BIN_UM)
    rows = math.ceil(die.height() / BIN_UM)
    grid = [[None] * columns for _ in range(rows)]
    worst = (-1.0, 0.0, 0.0)
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - nominal)
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unreadable line")
            column = min(columns - 1, max(0, int((x - die.left) / BIN_UM)))
            line = min(rows - 1, max(0, int((y - die.bottom) / BIN_UM)))
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
            if drop > worst[0]:
                worst = (drop, x, y)
    if worst[0] < 0:
        raise CannotRun(f"{path} has no voltages")
    return grid, worst


def draw(net, grid, worst, die, keepouts, pads, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    outline = layout.layer(1, 0)
    keepout_layer = layout.layer(2, 0)
    pad_layer = layout.layer(3, 0)
    point_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)

    top.shapes(outline).insert(die)
    for box in keepouts:
        top.shapes(keepout_layer).insert(box)
    for centre, points in pads:
        top.shapes(pad_layer).insert(db.DBox(centre.x - PAD_UM / 2, centre.y - PAD_UM / 2,
                                             centre.x + PAD_UM / 2, centre.y + PAD_UM / 2))
        for x, y in points:
            top.shapes(point_layer).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

    # Title and scale
    drop, x, y = worst
    millivolts = 1000 * drop
    text_size = die.height() / 28
    title = (f"{net} static IR drop, worst {millivolts:.2f} mV ({100 * drop / arguments.supply:.2f}% of "
             f"{arguments.supply:g} V) at {x:.1f}, {y:.1f} um")
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + text_size)), text_size, -1))
    bar_left = die.right + die.width() / 30
    bar_width = die.width() / 40
    for share in (0.0, 0.5, 1.0):
        label = db.DText(f"{share * millivolts:.1f} mV",
                         db.DTrans(db.DVector(bar_left + 1.6 * bar_width, die.bottom + share * die.height())),
                         text_size, -1)
        top.shapes(text_layer).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = ((outline, 0x000000, 1, 1), (keepout_layer, 0x000000, 5, 3), (pad_layer, 0x404040, 1, 2),
              (point_layer, 0x000000, 0, 1), (text_layer, 0x000000, 1, 1))
    for layer, colour, pattern, width in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Drop map and colour bar as images, scaled from zero to the worst drop
    columns = len(grid[0])
    rows = len(grid)
    scale = drop or 1.0
    data = [value / scale if value is not None else 0.0 for line in grid for value in line]
    image = lay.Image(columns, rows, db.DCplxTrans(BIN_UM, 0, False, db.DVector(die.left, die.bottom)), data)
    for line in range(rows):
        for column in range(columns):
            image.set_mask(column, line, grid[line][column] is not None)
    bar_steps = 100
    bar_pixel = die.height() / bar_steps
    bar_columns = max(1, round(bar_width / bar_pixel))
    bar = lay.Image(bar_columns, bar_steps, db.DCplxTrans(bar_pixel, 0, False, db.DVector(bar_left, die.bottom)),
                    [step / (bar_steps - 1) for step in range(bar_steps) for _ in range(bar_columns)])
    for picture in (image, bar):
        picture.min_value = 0.0
        picture.max_value = 1.0
        mapping = picture.data_mapping
        mapping.clear_colormap()
        for value, colour in COLOURS:
            mapping.add_colormap_entry(value, colour)
        picture.data_mapping = mapping
        view.insert_image(picture)

    view.max_hier()
    margin = die.width() / 20
    frame = db.DBox(die.left - margin, die.bottom - margin, die.right + 5 * margin, die.top + 2 * margin)
    view.zoom_box(frame)
    view.save_image(str(path), 1400, round(1400 * frame.height() / frame.width()))


def cannot_run(message):
    for net in RAILS:
        print(f"ir-maps: {net} cannot run ({message})")
    sys.exit(1)


# Die and keep-out
scale = None
die = None
keepouts = []
try:
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*numbers[:4])
            elif line.strip().startswith("- PLACEMENT") and "RECT" in line:
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                keepouts.append(db.DBox(*numbers[:4]))
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
except OSError as error:
    cannot_run(error)
if die is None:
    cannot_run(f"{arguments.def_file} has no die area")

# Bumps as pads around their feed points
try:
    sources = tomllib.loads(Path(arguments.bumps).read_text()).get("power", {}).get("sources", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    cannot_run(error)
if not sources:
    cannot_run(f"{arguments.bumps} has no power.sources")
pads = {}
for net, points in sources.items():
    clusters = []
    for _, x, y in points:
        for cluster in clusters:
            if abs(cluster[0][0] - x) < PAD_UM and abs(cluster[0][1] - y) < PAD_UM:
                cluster.append((x, y))
                break
        else:
            clusters.append([(x, y)])
    pads[net] = []
    for cluster in clusters:
        xs = [x for x, _ in cluster]
        ys = [y for _, y in cluster]
        pads[net].append((db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2), cluster))

# One map per rail
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
status = 0
for net in RAILS:
    voltage_file = Path(arguments.run) / "ir" / f"{net}.voltage.csv"
    nominal = 0.0 if net.startswith(("VSS", "GND")) else arguments.supply
    try:
        grid, worst = read_drops(voltage_file, nominal, die)
    except (OSError, CannotRun) as error:
        print(f"ir-maps: {net} cannot run ({error})")
        status = 1
        continue
    picture = out / f"{net}.png"
    draw(net, grid, worst, die, keepouts, pads.get(net, []), picture)
    drop, x, y = worst
    print(f"ir-maps: {net} worst drop {1000 * drop:.2f} mV, {100 * drop / arguments.supply:.2f}% of "
          f"{arguments.supply:g} V, at {x:.1f} {y:.1f} um, map {picture}")
sys.exit(status)
