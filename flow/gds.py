# Streams the routed DEF to GDS with the kit's cell layouts.
# Usage: python gds.py DEF OUT.gds TOP LYT LEF... -- GDS...
import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
def_file, out_file, top_name, tech_file = arguments[:4]
split = arguments.index("--")
lef_files = arguments[4:split]
gds_files = arguments[split + 1:]

# READ THE DEF
# The LEF paths are given whole, because the technology file names them
# relative to the DEF's folder and a missing technology LEF loses the vias.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS no cell {top_name} in {def_file}")

# CELL LAYOUTS
# Cell abstracts from the LEF are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# CHECKS
# The SRAM macros have no layout in the kit and stay empty; any other empty
# cell or a second top cell stops the stream.
result = db.Layout()
result.dbu = layout.dbu
out_top = result.create_cell(top_name)
out_top.copy_tree(top)
errors = 0
empty = 0
for cell in result.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            empty += 1
        else:
            print(f"GDS empty cell {cell.name}")
            errors += 1
tops = [cell.name for cell in result.top_cells()]
if tops != [top_name]:
    print(f"GDS top cells {tops}")
    errors += 1
if errors:
    sys.exit(f"GDS {errors} errors")
result.write(out_file)
print(f"GDS wrote {out_file}: {result.cells()} cells, {empty} macros without layout")
