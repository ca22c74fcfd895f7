#!/usr/bin/env python3
# Chip stream-out and cell merge

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Load the cells' layouts
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    print(f"Stream: {len(list(layout.each_cell()))} cells from {path}")

# Read the routed chip, taking every macro from the cells' layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = True
chip = db.Layout()
chip.read(args.def_file, options)

tops = [cell.name for cell in chip.top_cells()]
if tops != [args.top]:
    sys.exit(f"Stream: expected one top cell {args.top}, found {tops}")
top = chip.top_cell()

# Check that every placed master has a layout
missing = []
counts = {}
for index in top.each_child_cell():
    cell = chip.cell(index)
    counts[cell.name] = 0
    if cell.bbox().empty() or cell.is_ghost_cell():
        missing.append(cell.name)
for instance in top.each_inst():
    counts[instance.cell.name] += 1
for name in sorted(counts):
    print(f"Stream: {counts[name]:4d} x {name}")
if missing:
    sys.exit(f"Stream: no layout for {', '.join(sorted(missing))}")

options = db.SaveLayoutOptions()
options.write_context_info = False
chip.write(args.output, options)
print(f"Stream: wrote {args.output}, {len(list(chip.each_cell()))} cells, top {args.top}")
