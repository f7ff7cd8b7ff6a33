import os
import sys

import klayout.db as db

out_dir = sys.argv[1]
kit_gds = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "gds", "asap7sc7p5t_28_R_220121a.gds")
os.makedirs(out_dir, exist_ok=True)

# BASE LAYOUT
# Four kit cells on one row, two sites apart, with M2 and M3 wires and a V2
# cut above them. Units are the kit's 0.25 nm.
site = 216
row_height = 1080
wire = 72
layout = db.Layout()
layout.read(kit_gds)
top = layout.create_cell("mask_case")
x = 0
for name in ("INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"mask cases: no cell {name} in {kit_gds}")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    x += cell.bbox().width() + 2 * site

m2 = layout.layer(20, 0)
v2 = layout.layer(25, 0)
m3 = layout.layer(30, 0)
top.shapes(m2).insert(db.Box(0, 360, x, 360 + wire))
top.shapes(m2).insert(db.Box(0, 720, x // 2, 720 + wire))
top.shapes(m3).insert(db.Box(1000, 0, 1000 + wire, row_height))
top.shapes(v2).insert(db.Box(1000, 360, 1000 + wire, 360 + wire))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.select_cell(top.cell_index())


def write(name):
    layout.write(os.path.join(out_dir, name), options)


write("base.gds")

# METAL ONLY
# The second M2 wire is made 0.5 um longer.
wire_shape = next(shape for shape in top.shapes(m2).each() if shape.box.top == 720 + wire)
wire_shape.box = db.Box(0, 720, x // 2 + 2000, 720 + wire)
write("metal_only.gds")
wire_shape.box = db.Box(0, 720, x // 2, 720 + wire)

# MOVED CELL
# The NAND2 goes one site east, into its own gap.
instance = next(item for item in top.each_inst() if item.cell.name.startswith("NAND2"))
instance.transform(db.Trans(site, 0))
write("moved_cell.gds")
instance.transform(db.Trans(-site, 0))

# UNKNOWN LAYER
# 5/0 is no layer of the kit.
marker = top.shapes(layout.layer(5, 0)).insert(db.Box(0, 0, 100, 100))
write("unknown_layer.gds")
print(f"mask cases written to {out_dir}")
