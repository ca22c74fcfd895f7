#!/usr/bin/env python3
# Density fill in tiles

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--core-cell", required=True, help="hardened block that carries its own fill")
parser.add_argument("--layers", default="active,metal,topmetal")
parser.add_argument("--tile", type=float, default=480.0, help="tile edge in microns")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"Fill: no cell {args.top} in {args.input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype, closed=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    closed = closed_cells if closed is None else closed
    if closed:
        shapes.unselect_cells(closed)
    region = db.Region(shapes)
    region.merge()
    return region


def keep_out(rules, closed=None):
    region = db.Region()
    for layer, datatype, space in rules:
        shapes = flat(layer, datatype, closed)
        region += shapes.sized(um(space)) if space > 0 else shapes
    return region


# Cells of the top level that are not filled over: pads, corners, I/O
# fillers and standard cells, known by their outlines (prBoundary boundary),
# and the core, which is filled in its own layout and judged there.
# Their contents are left out of the keep-out layers too, which saves
# flattening millions of contacts in the pads.
outline = layout.find_layer(189, 4)
cells_out = db.Region()
closed_cells = set()
core_found = False
for instance in top.each_inst():
    cell = instance.cell
    core_found = core_found or cell.name == args.core_cell
    if cell.name != args.core_cell and (outline is None or cell.shapes(outline).is_empty()):
        continue
    cells_out.insert(instance.bbox())
    closed_cells.add(cell.cell_index())
cells_out.merge()
closed_cells = list(closed_cells)

# The I/O cells carry Metal2 on 0 to 13% of their area against 70 to 80% on
# the other metals, which held the chip's global Metal2 under the kit's 35%.
# Metal2 is therefore filled inside them too, round their own shapes.
io_cells = set(index for index in closed_cells if layout.cell(index).name.startswith(
    ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")))
open_io = {"closed": [index for index in closed_cells if index not in io_cells], "out": db.Region()}
for instance in top.each_inst():
    if instance.cell_index in open_io["closed"]:
        open_io["out"].insert(instance.bbox())
open_io["out"].merge()
if not core_found:
    sys.exit(f"Fill: no instance of {args.core_cell} in {args.top}")

# Fill only inside the seal ring
seal = flat(39, 0)
inside = seal.holes()
if inside.is_empty():
    sys.exit("Fill: no seal ring (EdgeSeal) in the layout")
inside.merge()
print(f"Fill: seal ring encloses {inside.area() * dbu * dbu / 1e6:.3f} mm2")


# Fill patterns: shapes in microns, pitch and the spaces kept to others.
# Activ and GatPoly share one cell, as in the kit's own fill. The GatPoly
# square reaches 0.3 um past the Activ square at both ends, as a gate must
# (0.18 um at least), and keeps 0.8 um from its neighbours.
patterns = {
    "active": {
        "shapes": [((1, 22), (0.0, 0.0, 3.4, 3.4)), ((5, 22), (-0.3, 0.7, 3.7, 2.7))],
        "pitch": (4.8, 4.8),
        "keep": [(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1), (28, 0, 1.1),
                 (31, 0, 1.1), (32, 0, 1.1), (26, 0, 1.1), (46, 21, 1.5), (1, 23, 0.0), (5, 23, 0.0),
                 (39, 0, 1.1)],
        "margin": 1.1,
    },
}
# The pads carry little Metal1 and Metal2 of their own, so those layers
# get larger squares than Metal3 to Metal5
for layer, name, size in [(8, "Metal1", 3.0), (10, "Metal2", 3.0), (30, "Metal3", 2.8), (50, "Metal4", 2.8),
                          (67, "Metal5", 2.8)]:
    patterns[name] = {
        "shapes": [((layer, 22), (0.0, 0.0, size, size))],
        "pitch": (4.2, 4.2),
        "keep": [(layer, 0, 0.6), (layer, 2, 0.6), (layer, 23, 0.0), (layer, 24, 0.6), (26, 0, 1.0), (160, 0, 0.0)],
        "margin": 0.6,
        "inside_io": name == "Metal2",
    }
for layer, name in [(126, "TopMetal1"), (134, "TopMetal2")]:
    patterns[name] = {
        "shapes": [((layer, 22), (0.0, 0.0, 5.0, 10.0))],
        "pitch": (8.05, 13.05),
        "keep": [(layer, 0, 3.05), (layer, 2, 3.05), (layer, 23, 0.0), (layer, 24, 3.05), (26, 0, 4.9), (160, 0, 0.0)],
        "margin": 3.05,
    }
groups = {"active": ["active"], "metal": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
          "topmetal": ["TopMetal1", "TopMetal2"]}
chosen = []
for group in args.layers.split(","):
    if group not in groups:
        sys.exit(f"Fill: unknown layer group {group}")
    chosen += groups[group]

# Fill each pattern tile by tile on one grid from the die's corner, so that
# the tiles join without a seam
die = top.bbox()
tile = um(args.tile)
for name in chosen:
    start = time.time()
    pattern = patterns[name]
    step_x, step_y = (um(value) for value in pattern["pitch"])
    fill_cell = layout.create_cell(f"fill_{name.lower()}")
    footprint = db.Box()
    for (layer, datatype), (x1, y1, x2, y2) in pattern["shapes"]:
        box = db.Box(um(x1), um(y1), um(x2), um(y2))
        fill_cell.shapes(layout.layer(layer, datatype)).insert(box)
        footprint += box
    if pattern.get("inside_io"):
        allowed = inside - keep_out(pattern["keep"], open_io["closed"]) - open_io["out"].sized(um(pattern["margin"]))
    else:
        allowed = inside - keep_out(pattern["keep"]) - cells_out.sized(um(pattern["margin"]))
    tile_x = max(1, tile // step_x) * step_x
    tile_y = max(1, tile // step_y) * step_y
    origin = db.Point(die.left, die.bottom)
    placed_before = top.child_instances()
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            part = allowed & db.Region(db.Box(x, y, x + tile_x, y + tile_y))
            if not part.is_empty():
                top.fill_region(part, fill_cell.cell_index(), footprint,
                                db.Vector(step_x, 0), db.Vector(0, step_y), origin)
            x += tile_x
        y += tile_y
    placed = top.child_instances() - placed_before
    print(f"Fill: {name}, {placed} cells in {time.time() - start:.1f} s")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
print(f"Fill: wrote {args.output}")
