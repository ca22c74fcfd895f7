Fill spacing of the derivative's core
=====================================

The derivative's core is filled in its final stage by ``flow/core/fill.py``, with the options in
``FSC3_FILL_ARGS`` (``fsc3/fsc3.mk``). Metal3 to Metal5 get release 1.0's three passes: squares of
3 um on a fixed grid, then strips of 1 x 4 um and 1 x 1.6 um placed polygon by polygon in what is
left, 0.5 um apart. The kit's maximal deck (``sg13g2_maximal.drc``) asks for 0.42 um between fill
shapes of one layer (M3Fil.b to M5Fil.b). The sign-off command does not run that deck, and it had
been run on three clips of 400 x 400 um only.

Over the whole core of the current build (``fsc_core/eco/6_final.gds``, filled with ``--activ
--dense Metal2``), the deck's filler rules mark 186 pairs of Metal3 fill, 70 of Metal4 and 22 of
Metal5, from 0.075 to 0.416 um apart. No other filler rule marks anything.

Cause
-----

Every marked pair is two strips of one pass on one layer:

.. list-table:: Marked pairs by pass, current build
   :header-rows: 1

   * - Layer
     - Pass 1, strips of 1 x 4 um
     - Pass 2, strips of 1 x 1.6 um
   * - Metal3
     - 78
     - 108
   * - Metal4
     - 28
     - 42
   * - Metal5
     - 13
     - 9

Passes keep apart from one another, because each pass removes the earlier shapes, grown by 0.5 um,
from the area it fills, and tiles keep half of that space on each side of their seams. Inside one
pass placed polygon by polygon, KLayout's ``fill_region`` first shrinks and regrows each polygon by
half the strip to drop slivers. That splits the polygon at every neck narrower than the strip, and
each part then gets its own origin, so strips on the two sides of a neck can come as close as the
neck allows. Metal2's passes under ``--dense`` already go through a check that places each such
pass in a scratch cell first and leaves out every shape closer than the space to another one.
Metal3 to Metal5 did not.

Fix
---

``fill.py`` has a new option, ``--spaced LAYER``, which sends the layer's polygon-by-polygon passes
through the same check without changing their pattern. The derivative passes it for Metal3 to
Metal5. The strips left out are refilled by the next pass where they fit.

.. code-block:: text

   Fill: Metal3, pass 1 with 4.0 x 1.0 um, 15.2% of the outline so far, 200 left out for space
   Fill: Metal3, pass 2 with 1.6 x 1.0 um, 18.0% of the outline so far, 244 left out for space
   Fill: Metal4, pass 1 with 1.0 x 4.0 um, 27.2% of the outline so far, 154 left out for space
   Fill: Metal4, pass 2 with 1.0 x 1.6 um, 30.5% of the outline so far, 122 left out for space
   Fill: Metal5, pass 1 with 4.0 x 1.0 um, 27.6% of the outline so far, 32 left out for space
   Fill: Metal5, pass 2 with 1.6 x 1.0 um, 29.3% of the outline so far, 18 left out for space

To test it, the core's fill was made again from the current build's ``6_1_merged.gds`` and
``6_final.def``, with the command of ``core_fill`` in ``flow/core/core.mk`` and the derivative's
reserve and new arguments (17 minutes). The new GDS differs from the current one only in the
instances of the Metal3 to Metal5 strip cells of passes 1 and 2, element by element in the top
cell. Every other cell and shape is equal.

Release 1.0 passes no fill option. Its core fill, made again with the new ``fill.py`` from the
``6_1_merged.gds`` of its last build, equals that build's ``6_final.gds`` record for record, apart
from the dates in the library and structure headers.

Density stays within the kit's limits. The kit's density deck on the new fill gives no marker,
global or in any window (run on 2026-12-21, one thread, 26 minutes):

.. code-block:: text

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=build/fsc3_fill/after/6_final.gds -rd topcell=fsc_core -rd threads=1 -rd run_mode=deep

.. list-table:: Global density, kit's density deck
   :header-rows: 1

   * - Layer
     - Current build (sign-off run)
     - New fill (run by hand)
     - Limits
   * - Metal3
     - 35.34%
     - 35.32%
     - 35 to 60%
   * - Metal4
     - 44.70%
     - 44.68%
     - 35 to 60%
   * - Metal5
     - 44.19%
     - 44.18%
     - 35 to 60%

Activ, GatPoly, Metal1, Metal2, TopMetal1 and TopMetal2 are unchanged, TopMetal2 still clear of the
chip's strap bands. Note that Metal3 keeps only 0.32% above its minimum.

Whole-core runs of the maximal deck
-----------------------------------

The deck in flat mode takes about 400 s on 150 um of the SRAM strips and about 115 s on a window of
logic of the same size, and deep mode was slower on both, so one run over the whole core takes
about eight and a half hours of one core. ``scripts/drc_tiles.py`` cuts the layout into windows
with a halo of 30 um, runs the deck on several at a time, and counts each marker once, in the
window that holds its centre. It fails on a tile that does not finish, on a missing or empty
report, and on a report that disagrees with the counts the deck prints. ``make fill-drc-case``
shows it failing on two Metal3 fill squares 0.30 um apart that straddle a window seam (counted
once) and on tiles that time out.

The new fill was checked with the whole deck and its filler rules over the whole core, in 175
windows of 146 x 148 um:

.. code-block:: text

   python3 scripts/drc_tiles.py build/fsc3_fill/after/6_final.gds fsc_core \
     --out build/fsc3_fill_drc/after --jobs 4 --threads 1 --define fillerRules=true --zero 'M[1-5]Fil\.b'

You can run the same on the build's own core GDS with ``make fsc3-fill-drc``. ``FILL_DRC_JOBS``
sets the number of processes, and ``FILL_DRC_ARGS=--resume`` keeps the windows that a stopped run
finished.

The run started on 2026-12-21 at 17:50 UTC with four processes, and a second one took the top row
of windows with two more. Both were stopped at 19:14 with 128 windows finished, and the run went on
with ``--resume --jobs 2`` until 20:02, with the script of commit ``7bbfd3f`` (the first part with
a draft that counted the same way). The deck took 30,578 s over all windows, and the run 2 h 12 min
from start to end.

.. code-block:: text

   drc_tiles: cut 47 tiles in 27 s, kept 128 finished ones
   drc_tiles: sg13g2_maximal.drc on 175 tiles, 2 at a time with 1 thread(s) each
   drc_tiles: 0 markers in 272 rules, 175 of 175 tiles finished, 2881 s, counts in .../summary.csv
   drc_tiles: PASS

No rule of the deck marks anything in any window. The tiles' own reports hold 259,997 markers, and
every one lies within 2.5 um of its tile's cut edge, inside the halo, where the cut leaves pieces
of cells and wires.

The whole deck ran over the new fill only, since each run over a core takes hours. The filler
rules read nothing but the fill layers, TRANS and PWell:block (1/22, 5/22, 8/22, 10/22, 30/22,
50/22, 67/22, 126/22, 134/22, 26/0 and 46/21). With ``--layers`` set to those, the whole deck runs
over a whole core as one window in 56 to 93 s, and its filler rules mark exactly what they mark on
the full layout (runs of 2026-12-21 between 18:16 and 18:20 UTC):

.. code-block:: text

   python3 scripts/drc_tiles.py GDS fsc_core --out FOLDER --window 4000 --jobs 1 \
     --define fillerRules=true --layers 1/22,5/22,8/22,10/22,30/22,50/22,67/22,126/22,134/22,26/0,46/21

That run gives the current build's core and release 1.0's cores, and it agrees with the whole run
on the new fill. The current and the new core differ only in Metal3 to Metal5 fill, which no other
rule of the deck reads, so no other rule marks anything on the current core either.

.. list-table:: Filler rules of the maximal deck, whole core
   :header-rows: 1

   * - Rule
     - Derivative, current build
     - Derivative, new fill
     - Release 1.0, frozen core
     - Release 1.0, late-change core
   * - M2Fil.b
     - 0
     - 0
     - 81
     - 81
   * - M3Fil.b
     - 186
     - 0
     - 123
     - 124
   * - M4Fil.b
     - 70
     - 0
     - 40
     - 40
   * - M5Fil.b
     - 22
     - 0
     - 18
     - 17
   * - other filler rules
     - 0
     - 0
     - 0
     - 0

Release 1.0's cores are ``core/results/ihp-sg13g2/fsc_core/base/6_final.gds`` and
``late_eco/6_final.gds`` of its last build (commit ``f509678``). Release 1.0 fills Metal2 with the
same passes as Metal3, so its Metal2 has such pairs too. Its layout stays as signed off.

Not run
-------

* The whole deck on the current build's core and on release 1.0's cores, beyond their filler rules.
* The kit's main deck and antenna deck on the new fill. The sign-off run of the rebuilt core will
  judge them.
* Metal1's passes are all placed polygon by polygon and go through no such check. They mark nothing
  in this core, and ``--spaced Metal1`` would add the check.
* A first whole run on the current build, in windows of 400 um, was stopped after nine of its 30
  windows, when those over the SRAM strips took up to 21 minutes each. A second one, in the windows
  above, was stopped after two windows to leave the threads to the run on the new fill.
