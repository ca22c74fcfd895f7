#!/usr/bin/env python3
# Density by layer, region and window

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Density of drawn shapes and fill, for the whole layout, its "
                                             "memories, the logic between them, and the worst window")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--window", type=float, default=800.0, help="window edge, um")
parser.add_argument("--step", type=float, default=400.0, help="window step, um")
parser.add_argument("--memory-prefix", default="RM_")
parser.add_argument("--limits", action="store_true", help="fail when a figure breaks the kit's density limits")
args = parser.parse_args()

# Layer, drawn and fill datatypes, and the kit's limits: global min and max, window min and max
LAYERS = [
    ("Activ", 1, 35, 55, 25, 65),
    ("GatPoly", 5, 15, 100, 0, 100),
    ("Metal1", 8, 35, 60, 25, 75),
    ("Metal2", 10, 35, 60, 25, 75),
    ("Metal3", 30, 35, 60, 25, 75),
    ("Metal4", 50, 35, 60, 25, 75),
    ("Metal5", 67, 35, 60, 25, 75),
    ("TopMetal1", 126, 25, 70, 0, 100),
    ("TopMetal2", 134, 25, 70, 0, 100),
]

start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"density: no cell {args.top} in {args.gds}")
dbu = layout.dbu
box = top.bbox()

# Memories at the top or one level down
memories = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith(args.memory_prefix):
        memories.insert(inst.bbox())
    for sub in inst.cell.each_inst():
        if sub.cell.name.startswith(args.memory_prefix):
            memories.insert(sub.bbox().transformed(inst.cplx_trans))
memories.merge()
whole = db.Region(box)
logic = whole - memories
print(f"density: {args.top}, {box.width() * dbu:.1f} x {box.height() * dbu:.1f} um, "
      f"memories {memories.area() * dbu * dbu / 1e6:.3f} of {whole.area() * dbu * dbu / 1e6:.3f} mm2")

# Windows as sums of tiles, one tile per step
step = int(round(args.step / dbu))
per_window = max(1, int(round(args.window / args.step)))
columns = max(1, -(-box.width() // step))
rows = max(1, -(-box.height() // step))


def tile_areas(region):
    """Area of a merged region in each tile of one step."""
    areas = [[0.0] * rows for _ in range(columns)]
    for polygon in region.each():
        bounds = polygon.bbox()
        first_x = (bounds.left - box.left) // step
        last_x = (bounds.right - 1 - box.left) // step
        first_y = (bounds.bottom - box.bottom) // step
        last_y = (bounds.top - 1 - box.bottom) // step
        if first_x == last_x and first_y == last_y:
            areas[first_x][first_y] += polygon.area()
            continue
        piece = db.Region(polygon)
        for x in range(first_x, last_x + 1):
            for y in range(first_y, last_y + 1):
                tile = db.Box(box.left + x * step, box.bottom + y * step,
                              box.left + (x + 1) * step, box.bottom + (y + 1) * step)
                areas[x][y] += (piece & db.Region(tile)).area()
    return areas


def windows(areas, frame):
    """Each window's density in percent, with its lower left corner in um."""
    found = []
    for x in range(max(1, columns - per_window + 1)):
        for y in range(max(1, rows - per_window + 1)):
            xs = range(x, min(columns, x + per_window))
            ys = range(y, min(rows, y + per_window))
            material = sum(areas[i][j] for i in xs for j in ys)
            room = sum(frame[i][j] for i in xs for j in ys)
            found.append((100.0 * material / room, (box.left + x * step) * dbu, (box.bottom + y * step) * dbu))
    return found


frame = tile_areas(whole)
failures = []
print(f"{'layer':10} {'drawn':>7} {'fill':>7} {'total':>7} {'memories':>9} {'logic':>7} {'worst window':>13} "
      f"{'at':>12} {'best window':>12}")
for name, number, global_min, global_max, window_min, window_max in LAYERS:
    regions = []
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        regions.append(region)
    drawn, fill = regions
    total = (drawn + fill).merged()
    area = whole.area()
    shares = [100.0 * region.area() / area for region in (drawn, fill, total)]
    in_memories = 100.0 * (total & memories).area() / max(1, memories.area())
    in_logic = 100.0 * (total & logic).area() / max(1, logic.area())
    found = windows(tile_areas(total), frame)
    worst = min(found)
    best = max(found)
    print(f"{name:10} {shares[0]:7.2f} {shares[1]:7.2f} {shares[2]:7.2f} {in_memories:9.2f} {in_logic:7.2f} "
          f"{worst[0]:13.2f} {worst[1]:5.0f},{worst[2]:<5.0f} {best[0]:12.2f}")
    if not global_min <= shares[2] <= global_max:
        failures.append(f"{name} global {shares[2]:.2f}% outside {global_min} to {global_max}%")
    low = [window for window in found if window[0] < window_min]
    high = [window for window in found if window[0] > window_max]
    if low:
        failures.append(f"{name} {len(low)} windows under {window_min}%, worst {worst[0]:.2f}%")
    if high:
        failures.append(f"{name} {len(high)} windows over {window_max}%, worst {best[0]:.2f}%")

print(f"density: {time.time() - start:.0f} s")
for failure in failures:
    print(f"density: FAIL {failure}")
if args.limits and failures:
    sys.exit(1)
print("density: every figure within the limits" if not failures else "density: limits broken, see above")
