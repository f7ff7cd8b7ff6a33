# Usage: python placement_image.py DEF OUT.png CORE_MARGIN BAND_HEIGHT LEF...
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out_file = sys.argv[1:3]
core_margin = float(sys.argv[3])
band_height = float(sys.argv[4])
lef_files = sys.argv[5:]

# CELL SIZES
sizes = {}
for lef in lef_files:
    for master, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[master] = (float(width), float(height))

# PLACEMENT
# The die, the corridor blockage and every placed instance, from the DEF.
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
blockage = re.search(r"BLOCKAGES.*?PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.S)
if blockage is None:
    sys.exit("IMAGE no corridor blockage in the DEF")
corridor = [int(value) / units for value in blockage.groups()]
placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(number, 0, name) for number, name in
          ((1, "cells"), (2, "die"), (10, "band"), (11, "corridor"), (12, "macros"), (13, "gates"), (14, "labels"))}
def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)
def label(string, x, y, right=False):
    note = db.DText(string, x, y)
    if right:
        note.halign = db.HAlign.HAlignRight
    top.shapes(layers["labels"]).insert(note)

cells = db.Region()
macros = []
gates = []
missing = set()
for name, master, x, y, orient in placed.findall(text):
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    shape = box(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        macros.append((name, shape))
    else:
        cells.insert(shape.to_itype(layout.dbu))
        if master.startswith("ICG"):
            gates.append((name, x, y))
if missing:
    sys.exit(f"IMAGE no LEF size for {sorted(missing)}")
if len(macros) != 6 or len(gates) != 5:
    sys.exit(f"IMAGE found {len(macros)} macros and {len(gates)} clock gates, not 6 and 5")
top.shapes(layers["cells"]).insert(cells)

# MARKS
top.shapes(layers["die"]).insert(box(*die))
centre_y = (die[1] + die[3]) / 2
band = box(die[0] + core_margin, centre_y - band_height / 2, die[2] - core_margin, centre_y + band_height / 2)
top.shapes(layers["band"]).insert(band)
label("NoC band", band.right - 2, band.top + 1, right=True)
top.shapes(layers["corridor"]).insert(box(*corridor))
label("clock corridor", corridor[2] + 1, corridor[3] - 6)
for name, shape in macros:
    top.shapes(layers["macros"]).insert(shape)
    label(name.split(".")[-2], shape.left, shape.top + 1)

# The gates are single cells, so each is drawn as a 4 um square about it,
# named on its own side of the corridor.
for name, x, y in gates:
    top.shapes(layers["gates"]).insert(box(x - 2, y - 2, x + 2, y + 2))
    if x < corridor[0]:
        label(name.split(".")[0], x - 3, y, right=True)
    else:
        label(name.split(".")[0], x + 3, y)

# DRAWING
# KLayout's dither patterns: 0 solid, 1 hollow, 5 and 9 hatched.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("cells", "#a8a8a8", 0, 0),
    ("die", "#000000", 1, 1),
    ("band", "#2e8b57", 9, 2),
    ("corridor", "#ff8c00", 5, 2),
    ("macros", "#3060d0", 0, 1),
    ("gates", "#e00000", 0, 1),
    ("labels", "#000000", 1, 1),
]
for name, colour, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source_layer_index = layers[name]
    properties.source_cellview = 0
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box(*die).enlarged(2, 2))
view.save_image(out_file, 1400, 720)
print(f"IMAGE wrote {out_file}: {len(macros)} macros, {len(gates)} clock gates, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
