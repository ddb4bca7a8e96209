"""Final GDS: the routed DEF streamed by KLayout with the standard cells' layouts merged in."""
import os
import sys

import klayout.db as db

definition, target = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology names its LEF relative to the DEF's folder, which would drop every via without an error,
# so the full list is given here.
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

cells = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
for name in cells:
    layout.read(os.path.join(platform, "gds", name))

# The SRAMs have no layout in the kit, so they stay as the abstracts that the LEF gives.
missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and not cell.name.startswith("fakeram7_") and cell.cell_index() != top.cell_index()
    and not cell.name.startswith("VIA")
]
if missing:
    sys.exit(f"cells without layout: {', '.join(sorted(missing)[:10])}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(target)
print(f"wrote {target} with top cell {top.name}")
