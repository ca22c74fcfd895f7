#!/usr/bin/env python3
# Stand-in layout of the core

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the core's abstract")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--cell", default="fsc_core")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Draw the abstract's outline and pins, on the drawing and pin datatypes,
# with a label on each pin. It holds no devices and no obstructions.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = [args.tech_lef]
config.produce_obstructions = False
config.produce_cell_outlines = True
config.produce_lef_pins = True
config.pin_property_name = 1
layout = db.Layout()
layout.read(args.lef, options)
cell = layout.cell(args.cell)
if cell is None:
    sys.exit(f"Core stand-in: {args.lef} has no macro {args.cell}")

# Label each pin shape with its name
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    label_layer = layout.layer(info.layer, 25)
    for shape in cell.shapes(index).each():
        name = shape.property(1)
        box = shape.bbox()
        if name is None:
            continue
        cell.shapes(label_layer).insert(db.Text(str(name), db.Trans(box.center().x, box.center().y)))
        pins += 1

# Drop the pin names held as properties
for index in layout.layer_indexes():
    for shape in cell.shapes(index).each():
        shape.prop_id = 0
if pins == 0:
    sys.exit(f"Core stand-in: no pins in {args.lef}")

# Keep only the core cell
for other in [c.cell_index() for c in layout.top_cells() if c.name != args.cell]:
    layout.delete_cell_rec(other)
layout.write(args.output)
print(f"Core stand-in: {args.cell} {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um, {pins} pin shapes, wrote {args.output}")
