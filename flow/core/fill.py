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
parser.add_argument("--activ", action="store_true", help="fill Activ where no cell stands, in halos and channels")
parser.add_argument("--dense", action="append", default=[], choices=["Metal2", "Metal3", "Metal4", "Metal5"],
                    help="metal layer filled at the kit's least fill space, with smaller shapes last")
parser.add_argument("--spaced", action="append", default=[], choices=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                    help="metal layer whose per-polygon passes leave out shapes closer than the fill space")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"Fill: no cell {args.top} in {args.input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype, near=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if near is None:
        region = db.Region(top.begin_shapes_rec(index))
    else:
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, near, False))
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
#   spaced: per-polygon passes leave out shapes that come closer than apart
#   within: the region filled, of which only the surroundings are read
patterns = []

# GatPoly is left as the cells draw it, and so is Activ by default. The rows'
# n-wells and diffusion leave no room for the kit's Activ fill: a trial placed
# 0.3% of the outline in ten minutes, and release 1.0's cells alone give 35.1%
# against 35%. With --activ, Activ is filled only where no cell stands, in the
# macros' halos and the channels beside them, with the kit's spaces to Activ,
# GatPoly, Cont, NWell, TRANS and PWell:block (AFil.c1, c, d, e, i) and
# 0.31 um from pSD, so every square stays n+. It keeps 2 um inside the
# outline, which holds it over 1 um from a top level's n-well at the edge.
if args.activ:
    outlines = layout.find_layer(189, 4)
    if outlines is None:
        sys.exit(f"Fill: no cell outlines (189/4) in {args.input} to keep Activ fill out of the rows")
    placed = set(cell.cell_index() for cell in layout.each_cell() if not cell.bbox(outlines).empty())
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in placed:
            cells.insert(instance.bbox())
    cells.merge()
    patterns.append({
        "name": "Activ",
        "layer": 1,
        "passes": [(4.5, 4.5, 4.93, 4.93, True), (2.0, 2.0, 2.43, 2.43, True), (4.5, 1.0, 4.93, 1.43, True),
                   (1.0, 4.5, 1.43, 4.93, True), (1.0, 1.0, 1.43, 1.43, True)],
        "keep": [(1, 0, 0.43), (1, 20, 0.43), (1, 23, 0.0), (5, 0, 1.11), (6, 0, 1.11), (31, 0, 1.01), (32, 0, 1.01),
                 (26, 0, 1.01), (46, 21, 1.51), (14, 0, 0.31)],
        "apart": 0.43,
        "spaced": True,
        "within": db.Region(outline).sized(-um(2.0)) - cells,
    })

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
    apart = 0.5
    if name in args.dense:
        # Squares on the grid, then squares, strips and 1 um squares placed
        # polygon by polygon, all 0.43 um apart (MnFil.a1, MnFil.b)
        passes = [(4.0, 4.0, 4.43, 4.43, False), (4.0, 4.0, 4.43, 4.43, True), (2.0, 2.0, 2.43, 2.43, True),
                  (4.0, 1.0, 4.43, 1.43, True), (1.6, 1.0, 2.03, 1.43, True), (1.0, 1.0, 1.43, 1.43, True)]
        apart = 0.43
    if direction == "y":
        passes = [(h, w, py, px, free) for w, h, px, py, free in passes]
    patterns.append({
        "name": name,
        "layer": layer,
        "passes": passes,
        "keep": [(layer, 0, 0.43), (layer, 2, 0.43), (layer, 23, 0.0), (layer, 24, 0.43), (26, 0, 1.0), (160, 0, 0.0)],
        "apart": apart,
        "spaced": name in args.dense or name in args.spaced,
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


def keep_out(rules, near=None):
    region = db.Region()
    for layer, datatype, space in rules:
        shapes = flat(layer, datatype, near)
        region += shapes.sized(um(space)) if space > 0 else shapes
    region.merge()
    return region


def fill_pass(allowed, cell, footprint, step_x, step_y, free_origin, apart=0.0, target=None):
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
                filled = top if target is None else target
                filled.fill_region(part, cell.cell_index(), footprint,
                                   db.Vector(step_x, 0), db.Vector(0, step_y), origin, None, db.Vector(), None)
            x += tile_x
        y += tile_y


def place_spaced(scratch, cell, footprint, apart):
    """Place a pass's shapes from a scratch cell in the top cell, but those
    closer than the space to another shape of the pass."""
    positions = [trans for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
    shapes = db.Region()
    shapes.merged_semantics = False
    for trans in positions:
        shapes.insert(footprint.transformed(trans))
    groups = shapes.sized(um(apart) // 2 - 1).merged(True, 0)
    crowded = set(polygon.bbox() for polygon in shapes.interacting(groups.interacting(shapes, 2)).each())
    for trans in positions:
        if footprint.transformed(trans) not in crowded:
            top.insert(db.CellInstArray(cell.cell_index(), trans))
    return len(crowded)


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
    if "within" in pattern:
        # Only the shapes near the region count, which spares flattening the rows
        within = pattern["within"]
        blocked = keep_out(pattern["keep"], within.sized(um(2.0)))
        allowed = within - blocked
    else:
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
        left_out = ""
        if free_origin and pattern.get("spaced"):
            # The fill splits a polygon at necks narrower than the shape and
            # places each part on its own origin, so shapes on either side of
            # a neck can come closer than the space. They are left out.
            scratch = layout.create_cell("scratch")
            fill_pass(allowed, cell, box, um(pitch_x), um(pitch_y), free_origin, pattern["apart"], scratch)
            left_out = f", {place_spaced(scratch, cell, box, pattern['apart'])} left out for space"
            layout.delete_cell(scratch.cell_index())
        else:
            fill_pass(allowed, cell, box, um(pitch_x), um(pitch_y), free_origin, pattern["apart"])
        area = placed_shapes(pattern["layer"]).area() * dbu * dbu
        print(f"Fill: {name}, pass {number} with {width} x {height} um, "
              f"{100 * area / (outline.area() * dbu * dbu):.1f}% of the outline so far{left_out}")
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
