import os
import sys

import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEF_FILES"].split()
cell_gds_files = os.environ["GDS_CELL_FILES"].split()

# LAYOUT FROM DEF
# The technology's own LEF path counts from the DEF's folder, so every LEF is
# given here by its full path instead.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS
for path in cell_gds_files:
    layout.read(path)

missing = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

extra_tops = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for cell in extra_tops:
    cell.prune_cell()

# PINS
# The DEF's pins come out on the pin datatype only. They are drawn on the
# metal too, so that a wire of the top that ends on a pin joins it.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(index))

layout.write(gds_file)
print(f"gds: {top.name}, {layout.cells()} cells, written to {gds_file}")
