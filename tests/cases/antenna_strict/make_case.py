#!/usr/bin/env python3
# Antenna cases, generated GDS

# Writes antenna_strict_cases.gds next to this script. Each top cell holds one
# NMOS gate of 0.2 um2 (Activ and GatPoly) whose poly is joined by one Cont to
# Metal1. The limit without a protection diode is 200 times the gate area.
#   no_diode     20 x 20 um plate, ratio 2000, nothing else on the net
#   driver_only  same plate, also on the drain of a second NMOS (no diode marker)
#   diode_above  same plate, joined to a real diode only through Metal2
#   real_diode   same plate, with a 0.5 um2 diode under the diode marker
#   small_plate  0.6 x 0.5 um plate, no diode

import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
diode_marker = layout.layer(99, 31)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


# Draw the gate and its poly contact
def gate(cell):
    box(cell, activ, 0.0, 0.0, 1.5, 1.0)
    box(cell, gatpoly, 0.65, -0.3, 0.85, 1.3)
    box(cell, gatpoly, 0.5, 1.3, 1.0, 1.8)
    box(cell, cont, 0.67, 1.47, 0.83, 1.63)


def plate(cell):
    box(cell, metal1, -9.25, 1.4, 10.75, 21.4)


# Build each case
cells = {}
for name in ("no_diode", "driver_only", "diode_above", "real_diode", "small_plate"):
    cells[name] = layout.create_cell(name)
    gate(cells[name])

plate(cells["no_diode"])

# Contact the drain of a second transistor under the plate
driver = cells["driver_only"]
plate(driver)
box(driver, activ, 3.0, 3.0, 5.0, 4.0)
box(driver, gatpoly, 3.9, 2.7, 4.1, 4.3)
box(driver, cont, 4.47, 3.42, 4.63, 3.58)

# Place the diode beside the plate and bridge on Metal2
above = cells["diode_above"]
plate(above)
box(above, activ, 14.0, 3.0, 15.0, 3.5)
box(above, diode_marker, 13.9, 2.9, 15.1, 3.6)
box(above, cont, 14.42, 3.17, 14.58, 3.33)
box(above, metal1, 13.8, 2.8, 15.2, 3.7)
box(above, via1, 13.905, 3.155, 14.095, 3.345)
box(above, via1, 10.305, 3.155, 10.495, 3.345)
box(above, metal2, 10.2, 3.05, 14.2, 3.45)

# Place the diode under the plate
protected = cells["real_diode"]
plate(protected)
box(protected, activ, 3.0, 3.0, 4.0, 3.5)
box(protected, diode_marker, 2.9, 2.9, 4.1, 3.6)
box(protected, cont, 3.42, 3.17, 3.58, 3.33)

box(cells["small_plate"], metal1, 0.45, 1.35, 1.05, 1.85)

path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_strict_cases.gds")
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"make_case: wrote {path} with cells {', '.join(cells)}")
