#!/usr/bin/env python3
# Partition density fill

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed partition, for its outline")
parser.add_argument("--cell-prefix", default="", help="put in front of the names of the partition's own cells")
parser.add_argument("--margin", type=float, default=1.0, help="fill-free band inside the outline, um")
parser.add_argument("--reserve", action="append", default=[],
                    help="LAYER:Y1:Y2:PITCH:COUNT, bands of the outline kept free for the top level's wires")
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in microns")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"Fill: no cell {args.top} in {args.input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# Fill inside the partition's outline only
with open(args.def_file) as stream:
    text = stream.read(200000)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not corners:
    sys.exit(f"Fill: no UNITS or DIEAREA in {args.def_file}")
scale = 1.0 / int(units.group(1))
outline = db.Box(*(um(int(value) * scale) for value in corners.groups()))
inside = db.Region(outline).sized(-um(args.margin))
print(f"Fill: {args.top} is {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um")

# Bands that the top level's straps cross, by layer number
reserved = {}
for entry in args.reserve:
    layer, low, high, pitch, count = entry.split(":")
    bands = db.Region()
    for index in range(int(count)):
        offset = index * float(pitch)
        bands.insert(db.Box(outline.left, um(float(low) + offset), outline.right, um(float(high) + offset)))
    reserved[int(layer)] = bands
    print(f"Fill: layer {layer} keeps {count} bands of {float(high) - float(low):.2f} um free every {pitch} um")

# Fill patterns in microns. Each pass fills what the passes before it left,
# and a pass with no origin places its shapes polygon by polygon, which
# reaches the channels between routed wires.
#   passes: (width, height, pitch x, pitch y, per-polygon origin)
#   keep: (layer, datatype, space) kept clear of the fill
#   apart: space between fill shapes of one layer
patterns = []

# Activ and GatPoly are left as the cells draw them. The rows' n-wells and
# diffusion leave no room for the kit's Activ fill: a trial placed 0.3% of the
# outline in ten minutes, and the cells alone give 35.1% against 35%.

# Metal1 to Metal5 along each layer's routing direction, with the kit's
# fill-to-metal space of 0.42 um and 0.5 um between fill shapes
metals = [(8, "Metal1", "x"), (10, "Metal2", "y"), (30, "Metal3", "x"), (50, "Metal4", "y"), (67, "Metal5", "x")]
for layer, name, direction in metals:
    passes = [(3.0, 3.0, 3.5, 3.5, False), (4.0, 1.0, 4.5, 1.5, True), (1.6, 1.0, 2.1, 1.5, True)]
    if name == "Metal1":
        # The rows leave 2.5 um between their rails over filler cells
        passes = [(4.0, 2.0, 4.5, 3.78, True), (4.0, 1.0, 4.5, 1.5, True), (1.6, 1.0, 2.1, 1.5, True)]
    if name == "Metal2":
        # The pads' Metal2 holds the chip's global density down, so the core
        # fills its open areas closer
        passes = [(4.0, 4.0, 4.5, 4.5, False), (4.0, 1.0, 4.5, 1.5, True), (1.6, 1.0, 2.1, 1.5, True)]
    if direction == "y":
        passes = [(h, w, py, px, free) for w, h, px, py, free in passes]
    patterns.append({
        "name": name,
        "layer": layer,
        "passes": passes,
        "keep": [(layer, 0, 0.43), (layer, 2, 0.43), (layer, 23, 0.0), (layer, 24, 0.43), (26, 0, 1.0), (160, 0, 0.0)],
        "apart": 0.5,
    })

# TopMetal1 and TopMetal2 in squares of 10 um, 3 um from other metal
for layer, name in [(126, "TopMetal1"), (134, "TopMetal2")]:
    patterns.append({
        "name": name,
        "layer": layer,
        "passes": [(10.0, 10.0, 13.05, 13.05, False), (5.0, 10.0, 8.05, 13.05, True),
                   (10.0, 5.0, 13.05, 8.05, True)],
        "keep": [(layer, 0, 3.05), (layer, 2, 3.05), (layer, 23, 0.0), (layer, 24, 3.05), (26, 0, 4.9),
                 (160, 0, 0.0)],
        "apart": 3.05,
    })


def keep_out(rules):
    region = db.Region()
    for layer, datatype, space in rules:
        shapes = flat(layer, datatype)
        region += shapes.sized(um(space)) if space > 0 else shapes
    region.merge()
    return region


def fill_pass(allowed, cell, footprint, step_x, step_y, free_origin, apart=0.0):
    """Fill a region tile by tile."""
    # Shapes placed polygon by polygon keep their space across tile edges too
    seam = um(apart / 2) if free_origin else 0
    tile = um(args.tile)
    tile_x = max(1, tile // step_x) * step_x
    tile_y = max(1, tile // step_y) * step_y
    origin = None if free_origin else db.Point(outline.left, outline.bottom)
    y = outline.bottom
    while y < outline.top:
        x = outline.left
        while x < outline.right:
            part = allowed & db.Region(db.Box(x + seam, y + seam, x + tile_x - seam, y + tile_y - seam))
            if not part.is_empty():
                top.fill_region(part, cell.cell_index(), footprint,
                                db.Vector(step_x, 0), db.Vector(0, step_y), origin, None, db.Vector(), None)
            x += tile_x
        y += tile_y


def placed_shapes(layer):
    """The fill shapes on a layer so far, arrays expanded."""
    index = layout.find_layer(layer, 22)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


for pattern in patterns:
    start = time.time()
    name = pattern["name"]
    blocked = keep_out(pattern["keep"])
    if "layer" in pattern and pattern["layer"] in reserved:
        blocked += reserved[pattern["layer"]].sized(um(pattern["apart"]))
    allowed = inside - blocked
    if "shapes" in pattern:
        cell = layout.create_cell(f"fill_{name.lower()}")
        footprint = db.Box()
        for (layer, datatype), (x1, y1, x2, y2) in pattern["shapes"]:
            box = db.Box(um(x1), um(y1), um(x2), um(y2))
            cell.shapes(layout.layer(layer, datatype)).insert(box)
            footprint += box
        fill_pass(allowed, cell, footprint, um(pattern["pitch"][0]), um(pattern["pitch"][1]), False)
        area = placed_shapes(pattern["shapes"][0][0][0]).area() * dbu * dbu
        print(f"Fill: {name}, {100 * area / (outline.area() * dbu * dbu):.1f}% of the outline "
              f"in {time.time() - start:.1f} s")
        continue

    # Later passes keep their distance from the shapes of earlier ones
    for number, (width, height, pitch_x, pitch_y, free_origin) in enumerate(pattern["passes"]):
        if number:
            allowed -= placed_shapes(pattern["layer"]).sized(um(pattern["apart"]))
        cell = layout.create_cell(f"fill_{name.lower()}_{number}")
        box = db.Box(0, 0, um(width), um(height))
        cell.shapes(layout.layer(pattern["layer"], 22)).insert(box)
        fill_pass(allowed, cell, box, um(pitch_x), um(pitch_y), free_origin, pattern["apart"])
        area = placed_shapes(pattern["layer"]).area() * dbu * dbu
        print(f"Fill: {name}, pass {number} with {width} x {height} um, "
              f"{100 * area / (outline.area() * dbu * dbu):.1f}% of the outline so far")
    print(f"Fill: {name} in {time.time() - start:.1f} s")

# Rename the partition's own cells, its vias among them, so that a top level
# that streams vias of the same names around it keeps both
if args.cell_prefix:
    renamed = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
            continue
        cell.name = args.cell_prefix + cell.name
        renamed += 1
    print(f"Fill: {renamed} cells renamed with {args.cell_prefix} in front")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
print(f"Fill: wrote {args.output}")
