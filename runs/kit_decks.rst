The kit's decks over the chips
==============================

The chips of commit ``e1c6841`` broke two of the kit's rules that the sign-off command does not
show: TopMetal2 fill within 3.0 um of TopMetal2 (TM2Fil.c) in all three chips, and two 12 um
TopMetal2 ring wires 2 um apart (TM2.bR, recommended: 5.0 um beside lines wider than 5.0 um over
runs of more than 50 um) in each chip. The sign-off command checks a chip's DRC with its core as a
block of its own, and so does not see the chip's shapes against the core's, and TM2.bR did not
mark in its runs. This record gives the causes, the fixes and the check that now runs the kit's
decks over each chip as a whole.

Causes
------

**TM2Fil.c.** The core's fill keeps eight bands of TopMetal2 free for the chip's straps
(``CORE_FILL_RESERVE`` = ``134:23.76:73.76:116:8`` for the two-lane core,
``134:29.76:79.76:128:8`` for the three-lane core), and keeps its TopMetal2 fill 3.05 um from
them. The chip's power grid placed its straps by an offset from its own core area instead, which
put them higher than the bands: in ``fsc_chip`` the strap pairs ran from 24.60 to 74.60 um above
the core's lower edge (plus 116 um steps), 0.84 um above the band, so the core's TopMetal2 fill,
whose lowest edge above a band lies 76.81 um above the core's edge, came 2.21 um from the upper
strap. The marker that the kit's deck gives at (365.465, 435.645) is the middle of that gap over
the fill square at 1.525 um from the core's west edge. At the band's lower edge the gap was 3.89
um. The derivative's chip broke the rule in the same way, at (390.025, 441.645) among other places.

**TM2.bR.** The ring's north and south sides run on TopMetal2. ``add_pdn_ring`` drew both wires
12 um wide with 2 um between them, over 3,472 um. The kit's deck writes the rule as a separation
of TopMetal2 from its own part wider than 5 um (``sep`` of ``topmetal2_drw`` and its sized copy).
KLayout 0.30.8, the version here, finds nothing in such a separation between two lines of the one
layer: the kit's deck gives no marker on two 12 um lines 2 um apart over 200 um
(``tests/cases/tm2_wide_space``, cell ``near``), while a space check of the same layer does.

Fixes
-----

* ``flow/chip/pdn.tcl`` reads the core's bands (``CHIP_STRAP_BANDS``, which defaults to
  ``CORE_FILL_RESERVE``, and is ``FSC3_FILL_RESERVE`` for the derivative's chip), sets the
  straps' pitch and offset from them and from the core's placed position, and stops if a strap
  over the core lies outside a band or a band does not hold one pair. Each chip's log reads
  "Chip grid: 8 strap pairs in the core's bands".
* The ring's TopMetal2 wires are 10.5 um wide and 5 um apart, with the outer edge where it was;
  TopMetal1's east and west sides keep 12 um and 2 um, which TM1 has no recommended rule against.

The cores are unchanged: rebuilt on this commit, each core's ``6_final.def`` is byte for byte the
one built on 4 threads from commit ``e1c6841`` earlier in the same session.

The check
---------

``make kit-decks-chips`` (``kit_decks.mk``) runs, for each chip's GDS:

* ``outside``: the kit's ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc``, recommended rules on,
  flat, in 14 x 6 windows of 296 x 276 um (``fsc_chip``) with 30 um of halo, leaving out the 20
  windows whose window and halo lie wholly inside the core; a marker counts in the window that
  holds its centre;
* ``top``: ``ihp-sg13g2.drc`` over the whole die on TopVia1, TopMetal1, TopVia2, TopMetal2 (drawn,
  pin, fill, no-fill), IND, Passiv, dfpad and EdgeSeal, which sees the chip's straps against the
  core's fill and the seal ring whole; only rules that read no other layer count there;
* ``tm2``: ``scripts/tm2_wide_space.py``, the rule TM2.bR as a space check of TopMetal2 whose edge
  pairs are kept where an edge runs over 50 um along a line wider than 5 um.

Any marker fails a run, except these, which each run lists apart with their counts:

* the seal ring's rules Seal.k to Seal.n in the windows, which see a window's piece of the ring
  as broken; the ``top`` run judges them over the whole ring;
* Pad.fR (recommended exit metal of 7 um from the pad opening) inside the kit's I/O cells, where
  the kit's bond pad meets its I/O cell; the sign-off command notes these and does not count them
  either;
* ``metal1_pin_Offgrid`` inside the kit's SRAMs, whose Metal1 pin shapes lie off the 5 nm grid.
* Pad.kR (recommended: no TopVia2 under the pad opening) inside the bond pad cell, and Pad.d1R
  (recommended: 11.2 um from the opening to Activ) where one edge lies in the bond pad and the
  other in an I/O cell or I/O filler. A marker is the cells' own only when each edge of it lies
  inside the outlines of the cells named for its rule, so the chip's own fill still counts.

The windows wholly inside a core are the core's own layout, which the core's sign-off DRC and the
maximal deck over each core (``runs/release12_signoff.rst``) judge; the layers that the chip
draws over the core are TopMetal2 and TopVia2, which the ``top`` run covers.

``make ci`` runs ``kit-decks-case``: ``scripts/tm2_wide_space.py`` must fail the cells ``near``
(12 um lines 2 um apart), ``wide_narrow`` (12 um and 4 um lines 3 um apart) and ``no_metal``,
and pass ``apart`` (5 um), ``short_run`` (40 um long), ``narrow`` (4.5 um lines) and ``near_ind``
(under IND); ``drc_tiles.py --skip-cell`` must fail on a cell that the layout does not hold.

Results
-------

Before the fixes, on the ``fsc_chip`` built from commit ``e1c6841`` in this session, the ``top``
run (then without Passiv, dfpad and EdgeSeal) gave 540 TM2Fil.c markers, and
``scripts/tm2_wide_space.py`` the two ring spaces:

.. code-block:: text

   drc_tiles: TM2Fil.c         540
   tm2_wide_space: TM2.bR 331.817 335.540 3813.463 337.540 space 2.000 run 3481.646
   tm2_wide_space: TM2.bR 331.817 1321.880 3813.463 1323.880 space 2.000 run 3481.646

On the chips of commit ``a12a000`` the runs of ``make signoff-recorded`` and those made again by
hand gave (runs on commits ``16d475f`` and ``064a29b``, 24 December 2026, four KLayout processes
of one thread a run, beside the whole sign-off runs):

.. list-table::
   :header-rows: 1

   * - Chip
     - ``outside``, main deck
     - ``outside``, maximal deck
     - ``top``
     - ``tm2``
   * - ``fsc_chip``
     - 0 markers in 591 rules, 64 windows (20 inside the core left out)
     - 0 markers in 272 rules, 64 windows
     - 0 markers in 590 rules
     - 0 markers
   * - ``fsc_chip_eco``
     - 0 markers in 591 rules, 64 windows (20 left out)
     - 0 markers in 272 rules, 64 windows
     - 0 markers in 590 rules
     - 0 markers
   * - ``fsc3_chip``
     - 0 markers in 591 rules, 68 windows (22 left out)
     - 0 markers in 272 rules, 68 windows
     - 0 markers in 590 rules
     - 0 markers

Each chip's step passed in the end: ``signoff-kit-decks-chip-eco`` in the recorded run (2,184 s),
``signoff-kit-decks-chip`` (1,565 s) and ``signoff-fsc3-kit-decks-chip`` (364 s) when run again
by the step rule, keeping the windows that had finished on the same layout. Their first attempts
failed: ``fsc_chip``'s and the derivative's maximal windows marked the bond pad's Pad.kR and the
I/O cells' Pad.d1R before these were listed apart (``064a29b``), and the derivative's first attempt
was stopped together with its core run. The windows took up to 900 s each beside the sign-off
runs; a whole chip came to about 1.5 to 2.5 hours of one process.

Markers listed apart, by chip (``outside`` runs, both decks; ``top`` adds Pad.fR on TopMetal1
and TopMetal2 again):

.. list-table::
   :header-rows: 1

   * - Rule
     - ``fsc_chip``, ``fsc_chip_eco``
     - ``fsc3_chip``
   * - Pad.fR on Metal2 to TopMetal2 (main deck)
     - 473, 72, 72, 72, 72, 96
     - 473, 78, 78, 78, 78, 102
   * - Pad.kR, TopVia2 under the bond pad's opening (maximal deck)
     - 10,224
     - 10,224
   * - Pad.d1R, the I/O cells' Activ within 11.2 um of the opening (maximal deck)
     - 118
     - 201
   * - ``metal1_pin_Offgrid`` in the SRAMs (main deck)
     - 5,632
     - 5,632
   * - Seal.n in the windows, judged by ``top``
     - 36
     - 38

All four are recommended rules or grid checks on cells that the project takes from the kit and the
flow's platform as they are; they stay open items of the chips (README, "Open items").

Whole runs
----------

``make signoff-recorded SIGNOFF_SCHEDULE=one-core SIGNOFF_FSC3_ALONE=1`` ran on commit
``16d475f`` from 05:07 UTC on 24 December 2026, in a build folder emptied before, so every level
was built again from the commit on 6 threads. Its derivative core run was stopped by the memory
limit at 2,128 s (five other runs and twelve KLayout processes beside it), and with it the steps
that read that run; these were run again by the same step rules from 06:40 (core) and 07:28
(chip). The core builds gave the same routed DEFs, byte for byte, as builds on 4 threads from
commit ``e1c6841`` earlier in the session, and ``runs/signoff.csv`` changed only in the sixth
decimal of three chip slacks. Recorded runs:

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc3_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

Each chip's DRC of the sign-off command passes, and each chip is open on the same pending rows as
on ``31c12b5``. The own checks on the new chips:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (frozen / late change)
     - Release 2.1
   * - static IR drop at the chip, typical corner
     - VDD 0.648%, VSS 0.848% / the same (0.641%, 0.834% on ``31c12b5``)
     - VDD 1.010%, VSS 1.261% (0.990%, 1.244%)
   * - both levels added, against 3%
     - VDD 0.680%, VSS 0.876% / the same
     - VDD 1.043%, VSS 1.297%
   * - current density at the chip, worst of the limit
     - 0.387 / 0.388, a TopVia2 cut of VSS at the east ring (0.344)
     - 0.430, a TopVia2 cut of VDD at the east ring (0.416)
   * - flat timing of both levels
     - as on ``31c12b5``, func setup +0.364 ns, hold +0.045 ns
     - as on ``31c12b5``, func setup +0.172 ns, shift hold +0.018 ns
   * - filler rules, die, signal layers, late change unchanged
     - pass
     - pass

The ring's narrower TopMetal2 wires and the straps' new place raise the chip's drop by 0.007 to
0.020 points of the supply. Not run on the new chips: the release runs, the kit's antenna deck
and the strict antenna check.
