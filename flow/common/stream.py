import os
import re
import sys

import klayout.db as db

tech_file, def_file, gds_file = sys.argv[1:4]

# The technology's LEF paths count from the DEF's folder, so they are given here in full.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()

# cell layouts from the kit's GDS, the register file having none
cells = []
for path in os.environ["CELL_GDS"].split():
    layout = db.Layout()
    layout.read(path)
    cells.append(layout)
config.macro_layouts = cells
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not allow_empty.match(cell.name)]
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {layout.cells()} cells")
