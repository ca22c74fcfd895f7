Density fill of both levels
===========================

A sign-off DRC run of the chip (``--only drc``, eight cores, 23 minutes) on the chip GDS built before
these changes failed the kit's density rules with 36 markers: global Metal2 at 25.7% against 35% (M2.j), and 800 um windows over
the core under 25% on Metal2 to Metal5 (15 M2Fil.h, 7 M3Fil.h, 6 M4Fil.h and 7 M5Fil.h windows,
down to 17%). The chip's fill then reached into the core's area round the core's own shapes, on a
grid fixed to the die's corner.

Cause
-----

``scripts/density_regions.py`` splits each layer's density into the memories and the logic between
them. On the core's unfilled layout the memories carry 33 to 47% on Metal2 to Metal5, and the
logic band only 5 to 9%: the routed signal wires alone. A fill grid fixed to the die's corner
fits few squares between those wires, which leave channels of one to a few microns. At the chip,
the I/O cells carry Metal2 on 0 to 13% of their area (fillers and corners 0%, pads 8 to 31%)
against 70 to 80% on the other metals, and no fill entered them.

Fix
---

The core now fills its own streamed layout in its final stage (``flow/core/fill.py``), before its
GDS is handed to the chip, so that the core's sign-off judges density too (``decks.density`` in
``signoff/fsc_core.toml``). Each metal gets three passes. Squares of 3 um (4 um on Metal2) on a
fixed grid take the open areas, and strips of 1 x 4 um and then 1 x 1.6 um along the layer's
routing direction are placed polygon by polygon in what is left, which reaches the channels
between wires. Fill keeps 0.43 um from the layer's metal (the kit's 0.42 um) and 0.5 um from other
fill. TopMetal1 and TopMetal2 get squares of 10 um, TopMetal2 clear of the eight pairs of chip
straps that cross the core. The chip's fill now leaves the core alone, and fills Metal2 inside the
I/O cells round their own shapes. The GatPoly fill squares now reach 0.3 um past their Activ
squares, which the chip's DRC run also asked for (GFil.j).

Core, ``scripts/density_regions.py``
------------------------------------

Density in percent of the core's outline, total of drawn metal and fill. The logic column is the
core less its memories; the window is the worst 800 um window at a step of 400 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Unfilled
     - Unfilled, logic
     - Unfilled, worst window
     - Filled
     - Filled, logic
     - Filled, worst window
   * - Metal1
     - 27.7
     - 24.5
     - 24.2
     - 46.0
     - 47.7
     - 45.1
   * - Metal2
     - 13.5
     - 6.5
     - 9.4
     - 37.5
     - 37.2
     - 33.0
   * - Metal3
     - 16.5
     - 9.4
     - 11.6
     - 39.0
     - 37.7
     - 35.3
   * - Metal4
     - 14.5
     - 5.2
     - 9.9
     - 49.5
     - 44.9
     - 41.6
   * - Metal5
     - 13.3
     - 7.7
     - 9.2
     - 49.0
     - 44.9
     - 43.6
   * - TopMetal1
     - 15.9
     - 15.9
     - 15.5
     - 46.0
     - 46.2
     - 45.6
   * - TopMetal2
     - 0
     - 0
     - 0
     - 27.5
     - 27.2
     - 26.8

Activ (35.1%) and GatPoly (24.5%) are not filled in the core. A trial with the kit's Activ pattern
placed 0.3% of the outline in ten minutes, since the rows' n-wells and diffusion leave no room.

Chip, the kit's density deck
----------------------------

.. list-table::
   :header-rows: 1

   * - Chip GDS
     - Metal2 global
     - Markers
   * - fill round the core's shapes (before)
     - 25.7%
     - 36: M2.j, 15 M2Fil.h, 7 M3Fil.h, 6 M4Fil.h, 7 M5Fil.h
   * - core filled in its own layout
     - 32.7%
     - 1: M2.j
   * - and Metal2 filled inside the I/O cells (``e276648``)
     - 43.3%
     - 0

With both fills the chip's global densities are Activ 42.5%, GatPoly 18.6%, Metal1 47.4%, Metal2
43.3%, Metal3 50.8%, Metal4 55.5%, Metal5 55.5%, TopMetal1 53.4% and TopMetal2 55.6%. Metal4 and
Metal5 stand 4.5 points under the kit's maximum of 60%.
