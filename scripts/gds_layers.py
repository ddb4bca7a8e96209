#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: which layers differ, and by how much area."""
import argparse
import sys

import klayout.db as db


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# The block's outline and every shape that differs, drawn alone so that a metal change stands out
def draw(layout, cell, differences, path):
    import klayout.lay as lay
    picture = db.Layout()
    picture.dbu = layout.dbu
    top = picture.create_cell(cell.name)
    outline = picture.layer(0, 0)
    top.shapes(outline).insert(db.Box(cell.bbox()))
    for key, region in sorted(differences.items()):
        # Grow thin wires so that they show at the picture's resolution
        top.shapes(picture.layer(*key)).insert(region.sized(int(0.15 / layout.dbu)))
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    view.save_image(path, 1400, 1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="layers that may differ; any other difference fails")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", help="PNG of the outline and the shapes that differ, one colour a layer")
    arguments = parser.parse_args()

    start = db.Layout()
    start.read(arguments.start)
    final = db.Layout()
    final.read(arguments.final)
    cells = []
    for layout, path in ((start, arguments.start), (final, arguments.final)):
        cell = layout.cell(arguments.top)
        if cell is None:
            sys.exit(f"gds_layers: {path} has no cell {arguments.top}")
        cells.append(cell)

    start_layers = layers(start)
    final_layers = layers(final)
    rows = []
    changed = []
    differences = {}
    for key in sorted(set(start_layers) | set(final_layers)):
        regions = []
        for layout, cell, known in ((start, cells[0], start_layers), (final, cells[1], final_layers)):
            region = db.Region()
            if key in known:
                region = db.Region(cell.begin_shapes_rec(known[key]))
                region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        name = f"{key[0]}/{key[1]}"
        rows.append((name, regions[0].count(), regions[1].count(), area))
        if not difference.is_empty():
            changed.append(name)
            differences[key] = difference

    unexpected = [name for name in changed if name not in arguments.allow]
    with open(arguments.report, "w") as file:
        file.write("layer\tstart_polygons\tfinal_polygons\tdifference_um2\n")
        for name, before, after, area in rows:
            file.write(f"{name}\t{before}\t{after}\t{area:.4f}\n")
    for name, before, after, area in rows:
        if name in changed:
            print(f"  {name}: {before} -> {after} merged polygons, {area:.3f} um2 differ")
    if arguments.picture:
        draw(final, cells[1], differences, arguments.picture)
    verdict = "FAIL" if unexpected else "PASS"
    print(f"check gds-layers: {verdict} {len(changed)} of {len(rows)} layers differ "
          f"({', '.join(changed) or 'none'}){'; not allowed: ' + ', '.join(unexpected) if unexpected else ''}")
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
