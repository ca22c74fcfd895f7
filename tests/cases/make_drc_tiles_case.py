#!/usr/bin/env python3
# Case of the tiled DRC run

# Writes drc_tiles_fill_space.gds next to this script: a 20 x 10 um cell with
# two Metal3 fill squares 0.30 um apart (M3Fil.b asks for 0.42 um) that
# straddle the seam between the run's two 10 um windows, so the pair must be
# found and counted once.

import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_tiles_case")
fill = layout.layer(30, 22)
outline = layout.layer(189, 0)
top.shapes(outline).insert(db.DBox(0, 0, 20, 10))
top.shapes(fill).insert(db.DBox(8.85, 4.5, 9.85, 5.5))
top.shapes(fill).insert(db.DBox(10.15, 4.5, 11.15, 5.5))
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_tiles_fill_space.gds")
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(path, options)
print(f"wrote {path}")
