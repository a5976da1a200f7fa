import os
import sys

import pya

# Names in the DEF are taken as they are; the cells come from the kit's GDS by name.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()

# LEF paths in the technology file count from the DEF's folder, so they are given here in full.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

cell_layouts = []
for path in os.environ["CELL_GDS"].split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
options.lefdef_config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    sys.exit(f"the DEF's top cell is {top.name}, not {top_name}")

# MISSING CELLS
# The SRAMs have no layout in the kit and stay empty; any other empty cell is a fault.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells")
