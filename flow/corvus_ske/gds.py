import os
import sys

import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEF_FILES"].split()]
cell_gds_files = os.environ["GDS_CELL_FILES"].split()

# LAYOUT FROM DEF
# LEF paths are given in full, since the technology file's own count from the
# DEF's folder.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS AND TILES
# The tile's layout holds the kit's cells too, so a cell read again replaces
# the one before instead of doubling its shapes.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds_files:
    layout.read(path, cell_options)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# PINS
# The DEF's pins come out on the pin datatype alone. They are drawn on the
# metal too, so that the top's wires that end on a pin join it.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

layout.write(gds_file)
print(f"gds: {top.name}, {layout.cells()} cells, {len(cell_gds_files)} layouts merged, written to {gds_file}")
