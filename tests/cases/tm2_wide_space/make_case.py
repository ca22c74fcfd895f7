#!/usr/bin/env python3
# TopMetal2 wide-line space cases, generated GDS

# Writes tm2_wide_space_cases.gds next to this script. Each top cell holds
# lines of TopMetal2 (134/0), 200 um long unless said otherwise:
#   near         two 12 um lines 2 um apart (the chip rings of commit e1c6841)
#   wide_narrow  a 12 um line 3 um from a 4 um line
#   apart        two 12 um lines 5 um apart
#   short_run    two 12 um lines 2 um apart, 40 um long
#   narrow       two 4.5 um lines 2.5 um apart
#   near_ind     the lines of near under IND (27/0), where the rule does not apply
#   no_metal     Metal1 only

import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
topmetal2 = layout.layer(134, 0)
ind = layout.layer(27, 0)
metal1 = layout.layer(8, 0)


def lines(name, first, space, second, length=200.0, layer=None):
    cell = layout.create_cell(name)
    target = topmetal2 if layer is None else layer
    cell.shapes(target).insert(db.DBox(0, 0, length, first))
    cell.shapes(target).insert(db.DBox(0, first + space, length, first + space + second))
    return cell


lines("near", 12.0, 2.0, 12.0)
lines("wide_narrow", 12.0, 3.0, 4.0)
lines("apart", 12.0, 5.0, 12.0)
lines("short_run", 12.0, 2.0, 12.0, length=40.0)
lines("narrow", 4.5, 2.5, 4.5)
cell = lines("near_ind", 12.0, 2.0, 12.0)
cell.shapes(ind).insert(db.DBox(-5, -5, 205, 31))
lines("no_metal", 12.0, 2.0, 12.0, layer=metal1)

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_wide_space_cases.gds"), options)
