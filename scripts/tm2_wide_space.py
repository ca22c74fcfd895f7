#!/usr/bin/env python3
# TopMetal2 space beside wide lines (the kit's TM2.bR)

# The kit's rule: TopMetal2 lines, outside IND, of which at least one is wider
# than 5.0 um, need 5.0 um of space where they run side by side for more than
# 50.0 um (IHP SG13G2 layout rules, TopMetal2, TM2.bR). The kit's deck writes
# it as a separation between TopMetal2 and its own wide part, and KLayout
# 0.30.8 finds nothing there between two lines of the one layer, so this
# script checks the rule as a space check of TopMetal2 whose edge pairs are
# kept where at least one edge runs over 50 um along a wide line.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--space", type=float, default=5.0, help="least space, um")
parser.add_argument("--width", type=float, default=5.0, help="lines wider than this are wide, um")
parser.add_argument("--run", type=float, default=50.0, help="side-by-side runs longer than this count, um")
parser.add_argument("--report", help="text file of the markers")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"tm2_wide_space: FAIL no cell {args.top} in {args.gds}")
dbu = layout.dbu


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


topmetal2 = flat(134, 0)
if topmetal2.is_empty():
    sys.exit(f"tm2_wide_space: FAIL no TopMetal2 (134/0) in {args.top}")
lines = topmetal2 - flat(27, 0)
half = int(round(args.width / 2 / dbu))
wide_edges = lines.sized(-half).sized(half).edges()
run = int(round(args.run / dbu))
pairs = lines.space_check(int(round(args.space / dbu)), False, db.Metrics.Euclidian, None, run + 1, None)

markers = []
for pair in pairs.each():
    along = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
    if along > run:
        box = pair.bbox().to_dtype(dbu)
        gap = pair.distance() * dbu
        markers.append((box, gap, along * dbu))
markers.sort(key=lambda marker: (marker[0].left, marker[0].bottom))

print(f"tm2_wide_space: {args.top}, {topmetal2.count()} TopMetal2 polygons, {pairs.count()} spaces under "
      f"{args.space} um over runs of more than {args.run} um, {len(markers)} beside a wide line")
lines_out = [f"TM2.bR {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} space {gap:.3f} run {along:.3f}"
             for box, gap, along in markers]
for line in lines_out:
    print(f"tm2_wide_space: {line}")
if args.report:
    with open(args.report, "w") as stream:
        stream.write("".join(line + "\n" for line in lines_out))
if markers:
    print(f"tm2_wide_space: FAIL {len(markers)} markers")
    sys.exit(1)
print("tm2_wide_space: PASS")
