#!/usr/bin/env python3
# Fill shapes of a filled layout

import argparse
import math
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--boxes", required=True, help="fill rectangles written here, one a line: layer x1 y1 x2 y2")
parser.add_argument("--distances", required=True, help="least fill-to-metal distance per layer, CSV")
parser.add_argument("--units", type=int, default=1000, help="database units per micron of the routed DEF")
args = parser.parse_args()

# Layer name, GDS layer and the distances tried in turn for the nearest metal (um)
# Each search stops at the first distance that finds a pair, because a wide
# one over the whole core returns millions of them.
near = [0.1, 0.2, 0.3, 0.4, 0.42, 0.43, 0.44, 0.5, 0.75, 1.0, 2.0, 4.0]
far = [0.5, 1.0, 2.0, 3.0, 3.04, 3.05, 3.06, 3.5, 5.0, 10.0, 20.0]
layers = [
    ("Metal1", 8, near),
    ("Metal2", 10, near),
    ("Metal3", 30, near),
    ("Metal4", 50, near),
    ("Metal5", 67, near),
    ("TopMetal1", 126, far),
    ("TopMetal2", 134, far),
]
FILL = 22
DRAWN = 0
PIN = 2


def say(text):
    print(f"fill_shapes: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


if not os.path.isfile(args.gds):
    fail(f"cannot read {args.gds}")
start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
say(f"read {args.gds} in {time.time() - start:.0f} s, database unit {layout.dbu} um")
scale = args.units * layout.dbu

def flat(number, datatype, window=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if window is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, top, index, window, False))


def deep(store, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def point_to_edge(point, edge):
    dx = edge.p2.x - edge.p1.x
    dy = edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return math.hypot(point.x - edge.p1.x - t * dx, point.y - edge.p1.y - t * dy)


def pair_distance(pair):
    """Least distance between the two edges of a pair."""
    # EdgePair.distance gives 0 for the point-like edges that a corner-to-corner
    # check returns, so the distance is taken from the end points instead.
    first, second = pair.first, pair.second
    if first.intersects(second):
        return 0.0
    return min(point_to_edge(first.p1, second), point_to_edge(first.p2, second),
               point_to_edge(second.p1, first), point_to_edge(second.p2, first))


def measure(fill, metal, limit):
    """Least distance and its places between two regions, 0 where they overlap."""
    overlap = fill & metal
    if not overlap.is_empty():
        return 0, [polygon.bbox() for polygon in overlap.each()]
    pairs = fill.separation_check(metal, limit, False, db.Metrics.Euclidian, None, None, None, False)
    if pairs.is_empty():
        return None, []
    distances = [(pair_distance(pair), pair.bbox()) for pair in pairs.each()]
    least = min(distance for distance, _ in distances)
    return least, [box for distance, box in distances if distance < least + 0.5]


def least_distance(number, reaches, samples=20):
    """Least distance between the fill and the drawn metal and pins of a layer,
    with the number of places at it, or None beyond the last reach."""
    # Search in hierarchical mode, which keeps the cells' own metal in the
    # cells. A hierarchical result is taken only where the flat shapes around
    # it give the same distance, because whole-core runs reported overlaps
    # that the flat shapes did not have.
    store = db.DeepShapeStore()
    store.threads = 1
    fill = deep(store, number, FILL)
    metal = deep(store, number, DRAWN) + deep(store, number, PIN)
    for reach in reaches:
        limit = int(round(reach / layout.dbu))
        least, places = measure(fill, metal, limit)
        if least is None:
            continue
        confirmed = []
        for box in places[:samples]:
            window = box.enlarged(limit + 1000, limit + 1000)
            local, _ = measure(flat(number, FILL, window), flat(number, DRAWN, window) + flat(number, PIN, window),
                               limit)
            if local is not None:
                confirmed.append(local)
        if confirmed and abs(min(confirmed) - least) < 0.5:
            for box in places[:3]:
                say(f"layer {number}: {least * layout.dbu:.3f} um at x {box.left * layout.dbu:.3f} "
                    f"y {box.bottom * layout.dbu:.3f} um")
            return least * layout.dbu, len(places)
        say(f"layer {number}: {len(places)} places at {least * layout.dbu:.3f} um in the hierarchical search, "
            f"{min(confirmed) * layout.dbu if confirmed else 'none'} in the flat shapes around them, "
            f"so the whole layer is searched flat")
        least, places = measure(flat(number, FILL), flat(number, DRAWN) + flat(number, PIN), limit)
        if least is not None:
            return least * layout.dbu, len(places)
    return None, 0


# Measure and write each layer
total = 0
rows = []
with open(args.boxes, "w") as boxes:
    for name, number, reach in layers:
        begin = time.time()
        fill = flat(number, FILL)
        fill.merged_semantics = False
        count = fill.count()
        if count == 0:
            say(f"{name}: no fill")
            rows.append((name, 0, 0.0, "", 0))
            continue
        for polygon in fill.each():
            if not polygon.is_box():
                fail(f"{name}: fill shape {polygon} is not a rectangle")
            box = polygon.bbox()
            boxes.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                        f"{round(box.right * scale)} {round(box.top * scale)}\n")
        area = fill.area() * layout.dbu ** 2
        least, pairs = least_distance(number, reach)
        shown = f"none within {reach[-1]} um" if least is None else f"{least:.3f} um at {pairs} places"
        say(f"{name}: {count} fill shapes, {area:.0f} um2, least distance to metal {shown}, "
            f"{time.time() - begin:.0f} s")
        rows.append((name, count, area, "" if least is None else f"{least:.3f}", pairs))
        total += count

with open(args.distances, "w") as table:
    table.write("layer,fill_shapes,fill_area_um2,least_distance_um,places\n")
    for name, count, area, least, pairs in rows:
        table.write(f"{name},{count},{area:.1f},{least},{pairs}\n")

if total == 0:
    fail(f"no fill shapes (datatype {FILL}) in {args.gds}")
say(f"{total} fill shapes into {args.boxes} in {time.time() - start:.0f} s")
