Release 1.1 layout
==================

Release 1.1 is release 1.0's two-lane design with two layout defects fixed. The cores' fill left
pairs of strips under the kit's 0.42 um fill space, and the east and west supply pads' joints had
no cuts to the ring. The RTL, netlists, placement and signal routing of release 1.0 stay as they
are. Only the fill of both cores (``CORE_FILL_ARGS`` in ``flow/core/core.mk``) and the chip's joint
settings (``CHIP_JOINT_VIA_PITCH``, ``CHIP_JOINT_RING_VIAS`` in ``flow/chip/chip.mk``) change.
Release 1.0 is commit ``1864a2f``, and release 2.0's layout is not touched.

Routed DEFs
-----------

``make release10-build`` clones this repository at ``1864a2f`` into ``build/release10`` and routes
both cores and both chips there. ``make release11-def-compare`` then holds the new build to it. The
clone used here was built on 2026-12-21 from 22:33 to 23:03 UTC by the four make calls that
``release10-build`` makes, and the comparison ran at 23:56 on commit ``fcd6ef7``.

.. list-table:: Routed DEFs, release 1.0 against release 1.1
   :header-rows: 1

   * - DEF
     - Release 1.0 (``1864a2f``)
     - Release 1.1
     - Result
   * - frozen core, ``base/6_final.def``
     - SHA-256 ``d0e0f2b5fed86635...``
     - ``d0e0f2b5fed86635...``
     - equal byte for byte
   * - late-change core, ``late_eco/6_final.def``
     - ``a61db229424b91d3...``
     - ``a61db229424b91d3...``
     - equal byte for byte
   * - ``fsc_chip``, ``fsc_chip_final.def``
     - 3,536 cells, 59 pins, 60 nets
     - the same
     - die, rows, tracks, vias, cells, pins and signal nets equal; supply nets differ
   * - ``fsc_chip_eco``
     - 3,536 cells, 59 pins, 60 nets
     - the same
     - as ``fsc_chip``

.. code-block:: text

   cmp .../release10/.../base/6_final.def build/core/.../base/6_final.def
   Frozen core: routed DEF equal to release 1.0's
   cmp .../release10/.../late_eco/6_final.def build/core/.../late_eco/6_final.def
   Late-change core: routed DEF equal to release 1.0's
   def_sections: COMPONENTS             equal (3536 items)
   def_sections: NETS                   equal (60 items)
   def_sections: PINS                   equal (59 items)
   def_sections: SPECIALNETS            differs (59 items)
   def_sections: PASS

The chips' supply nets differ by the TopVia2 cuts of the joints alone, 776 against release 1.0's
372, now 2.0 um apart and over the ring too. No cell moved, no via went into a core and no signal
net was routed again, so nothing needed timing beyond the sign-off runs below.

Core fill
---------

Release 1.1 fills both cores with ``--spaced Metal2 --spaced Metal3 --spaced Metal4 --spaced
Metal5``. Each polygon-by-polygon pass is placed in a scratch cell first, and every strip that comes
closer than the pass's space to another strip is left out, as in the derivative since release 2.0
(``runs/fsc3_fill_spacing.rst``). The pattern is otherwise release 1.0's. The strips left out are
few, so the coverage of each pass stays within 0.1% of the outline.

.. code-block:: text

   Fill: Metal2, pass 1 with 1.0 x 4.0 um, 19.5% of the outline so far, 159 left out for space
   Fill: Metal2, pass 2 with 1.0 x 1.6 um, 24.1% of the outline so far, 340 left out for space
   Fill: Metal3, pass 1 with 4.0 x 1.0 um, 19.8% of the outline so far, 154 left out for space
   Fill: Metal3, pass 2 with 1.6 x 1.0 um, 22.5% of the outline so far, 167 left out for space
   Fill: Metal4, pass 1 with 1.0 x 4.0 um, 32.0% of the outline so far, 87 left out for space
   Fill: Metal4, pass 2 with 1.0 x 1.6 um, 35.1% of the outline so far, 88 left out for space
   Fill: Metal5, pass 1 with 4.0 x 1.0 um, 34.1% of the outline so far, 22 left out for space
   Fill: Metal5, pass 2 with 1.6 x 1.0 um, 35.7% of the outline so far, 16 left out for space

The kit's filler rules (the maximal deck with ``fillerRules``) were run over each whole layout on the
fill layers alone, as the new ``make signoff`` step does (see below). Release 1.0's layouts come from
the clone at ``1864a2f`` (cores) and from the ``make signoff`` run of ``runs/release2_signoff.rst``
(chips, whose DEFs equal the clone's byte for byte).

.. list-table:: Filler-rule markers, whole layout (every other filler rule marks nothing)
   :header-rows: 1

   * - Layout
     - M2Fil.b
     - M3Fil.b
     - M4Fil.b
     - M5Fil.b
     - Release 1.1
   * - frozen core, release 1.0
     - 81
     - 123
     - 40
     - 18
     - 0 on every rule
   * - late-change core, release 1.0
     - 81
     - 124
     - 40
     - 17
     - 0 on every rule
   * - ``fsc_chip``, release 1.0
     - 81
     - 123
     - 40
     - 18
     - 0 on every rule
   * - ``fsc_chip_eco``, release 1.0
     - 81
     - 124
     - 40
     - 17
     - 0 on every rule
   * - ``fsc3_core``, release 2.0
     - 0
     - 0
     - 0
     - 0
     - unchanged
   * - ``fsc3_chip``, release 2.0
     - 0
     - 0
     - 0
     - 0
     - unchanged

Every marker of each chip lies in its core, so the chip's own fill step (``flow/chip/fill.py``)
needed no change.

The kit's whole maximal deck (272 rules, ``fillerRules`` set) then ran over the whole new frozen
core in 161 windows of 149 x 134 um with a halo of 30 um, four at a time, as for the derivative:

.. code-block:: text

   python3 scripts/drc_tiles.py build/core/results/ihp-sg13g2/fsc_core/base/6_final.gds fsc_core \
     --out FOLDER --jobs 4 --threads 1 --define fillerRules=true --zero 'M[1-5]Fil\.b'

It started on 2026-12-21 at 22:40 UTC beside the sign-off runs below. At 00:18 a watch on the free
memory stopped it with 129 windows finished, while four sign-off runs held 45 GB, and it went on
with ``--resume --jobs 6`` from 00:36 to 01:02. The deck took 31,647 s over all windows (the
longest 592 s), and the run 2 h 4 min of wall time.

.. code-block:: text

   drc_tiles: cut 32 tiles in 21 s, kept 129 finished ones
   drc_tiles: sg13g2_maximal.drc on 161 tiles, 6 at a time with 1 thread(s) each
   drc_tiles: 0 markers in 272 rules, 161 of 161 tiles finished, 1594 s, counts in .../summary.csv
   drc_tiles: PASS

No rule of the deck marks anything in any window of release 1.1's frozen core.

Filler rules in make signoff
----------------------------

The sign-off command runs the kit's maximal deck without its filler rules. ``make signoff`` now has
one step for each of the six core and chip layouts (``signoff-filler-core`` and so on in
``signoff.mk``), which runs the deck with ``fillerRules`` on the fill layers, TRANS and PWell:block
alone, in one window over the whole layout, and fails on any marker of any rule. It also fails
when the deck does not finish within 30 minutes and when a report is missing or disagrees with the
counts the deck prints (``scripts/drc_tiles.py``). Each layout takes one to two minutes.
``make filler-rules-case`` shows the step failing on two Metal3 fill squares 0.30 um apart, on a deck
that writes no report and on a run cut off after one second. This is an own check that stands in
for rules that the command leaves out.

Density
-------

The kit's density deck gives each layer's global density over the whole layout. The cores' figures
come from the density check of the whole sign-off runs of 2026-12-21 (``fsc_core`` and
``fsc_core_eco`` on release 1.1's build, ``fsc3_core`` in the run of ``runs/release2_signoff.rst``),
and the chips' from the density step of ``make chip-gds`` (``build/chip/logs/density.log``). The
distance is to the nearer limit.

.. list-table:: Global density in percent, kit's density deck
   :header-rows: 1

   * - Layer
     - Limits
     - Frozen core, 1.1
     - Late-change core, 1.1
     - ``fsc3_core``, 2.0
     - ``fsc_chip``, 1.1
     - ``fsc3_chip``, 2.0
   * - Activ
     - 35 to 55
     - 35.15 (+0.15)
     - 35.15 (+0.15)
     - 36.01 (+1.01)
     - 42.53
     - 42.92
   * - GatPoly
     - 15 at least
     - 24.52
     - 24.52
     - 23.89
     - 18.59 (+3.59)
     - 18.63 (+3.63)
   * - Metal1
     - 35 to 60
     - 46.00
     - 46.00
     - 45.25
     - 47.39
     - 47.41
   * - Metal2
     - 35 to 60
     - 37.47 (+2.47)
     - 37.47 (+2.47)
     - 39.40 (+4.40)
     - 43.24
     - 44.08
   * - Metal3
     - 35 to 60
     - 39.00 (+4.00)
     - 38.99 (+3.99)
     - 35.32 (+0.32)
     - 50.82
     - 48.52
   * - Metal4
     - 35 to 60
     - 49.49
     - 49.47
     - 44.68
     - 55.51 (-4.49 to the maximum)
     - 53.01
   * - Metal5
     - 35 to 60
     - 49.01
     - 48.95
     - 44.18
     - 55.53 (-4.47 to the maximum)
     - 52.85
   * - TopMetal1
     - 25 to 70
     - 45.96
     - 45.96
     - 46.12
     - 53.40
     - 52.98
   * - TopMetal2
     - 25 to 70
     - 27.53 (+2.53)
     - 27.53 (+2.53)
     - 30.34
     - 55.55
     - 55.20

``fsc_chip_eco`` differs from ``fsc_chip`` by at most 0.03 (Metal5 55.50). Release 1.0's frozen
core had 37.50, 39.02 and 49.50% on Metal2 to Metal4 and the same figures elsewhere, since few
strips are left out for space. Every 800 um window of
the cores lies between 33.0% and 52.1% on Metal1 to Metal5 (``scripts/density_regions.py``),
within the kit's window limits of 25% and 75%.

What holds each core layer inside its limits is split below, from the fill log (``6_fill.log``,
coverage of each pass) and the deck. Drawn is the deck's figure less all fill. The last two
columns show how far two small changes of pattern would move the layer. The first widens the
space between the squares of the grid pass by 0.1 um (3.5 to 3.6 um pitch on Metal3 to Metal5), which
takes 5.5% of what that pass places. The second leaves out the last strip pass (1.6 x 1 um).

.. list-table:: What holds each layer, percent of the core's outline
   :header-rows: 1

   * - Core, layer
     - Drawn
     - Grid pass
     - Strip passes
     - Total
     - Grid 0.1 um wider
     - Without the last strip pass
   * - 1.1, Activ
     - 35.15
     - none
     - none
     - 35.15
     -
     -
   * - 1.1, Metal2
     - 13.37
     - 11.40
     - 12.70
     - 37.47
     - 36.98
     - 32.87
   * - 1.1, Metal3
     - 16.50
     - 12.30
     - 10.20
     - 39.00
     - 38.33
     - 36.30
   * - 1.1, TopMetal2
     - 0
     - 24.40
     - 3.20
     - 27.53
     - 27.16
     - 25.03
   * - 2.0, Activ
     - 34.91
     - 0.80
     - 0.30
     - 36.01
     -
     -
   * - 2.0, Metal2
     - 12.90
     - 7.30
     - 19.20
     - 39.40
     - 39.08
     - 37.90
   * - 2.0, Metal3
     - 17.32
     - 7.70
     - 10.30
     - 35.32
     - 34.90
     - 32.52
   * - 2.0, TopMetal2
     - 0
     - 27.40
     - 3.00
     - 30.34
     - 29.92
     - 27.34

Metal1, Metal4, Metal5 and TopMetal1 sit 9 to 21 points inside both limits in every core, and a
change of this size moves them by 1.2 points at most.

* Release 1.1's Activ is the cells' own diffusion, with no fill, and stands 0.15 points above its
  minimum. About 4,800 um2 less diffusion in the core would take it under. Release 2.0 fills Activ in the macros' halos (``--activ``) for this
  reason. Release 1.1 keeps release 1.0's cells and placement, so its Activ is release 1.0's.
* Release 2.0's Metal3 stands 0.32 points above its minimum. Its grid pass places 7.7% against release
  1.1's 12.3%, so the strips hold the layer. A grid 0.1 um wider would take it to 34.90%, under the minimum. The strips
  left out for space cost it 0.03 points.
* Metal2 in both releases and TopMetal2 in release 1.1 rest on their strip passes, each of which is
  worth 2.5 to 4.6 points.
* At the chip, Metal4 and Metal5 of release 1.1 stand 4.5 points under the maximum, set by the
  chip's own fill of the ring and the gaps between pads (``runs/density_fill.rst``).

The arithmetic of the last two columns was run by hand on the logs named above on 2026-12-21. It
is no prediction of a changed layout: strips move into the space that a coarser grid leaves.

Supply joints
-------------

Release 1.0's ``flow/chip/pad_joints.tcl`` looked up the straps that cross the ring after drawing a
pad's joints, so each joint's own TopMetal2 counted as a strap and no east or west joint got cuts to
the ring. Their current reached the ring through the one joint that overlaps a strap of the same
net, and one TopVia2 cut of the west VSS pad carried 0.877 of the kit's limit. Release 2.0's chip
fixed this with ``CHIP_JOINT_RING_VIAS=1`` and ``CHIP_JOINT_VIA_PITCH=2.0``, and these are now the
defaults of ``flow/chip/chip.mk``, so release 1.1's two chips have the same joints. Nothing else in
the chip's flow changed, and placement and routing came out with the same cells and wires (see
Routed DEFs).

The figures come from ``scripts/em_check.py`` and ``scripts/ir_total.py`` on the whole sign-off runs:
release 1.0 from the ``make signoff`` run of ``runs/release2_signoff.rst``, release 1.1 from the
recorded runs of ``fsc_core`` and ``fsc_chip`` on 2026-12-21 and 22 (22:39 to 00:19 UTC).

.. list-table:: Current density at the chip, worst of each layer, share of the kit's limit
   :header-rows: 1

   * - Layer
     - Release 1.0
     - Release 1.1
   * - TopVia2
     - 0.877 (VSS, one cut, 8.78 mA, west pad)
     - 0.425 (VSS, one cut, 4.25 mA, east pad)
   * - TopMetal2
     - 0.203
     - 0.172
   * - TopMetal1
     - 0.115
     - 0.114
   * - Metal3 to Metal5
     - 0.033
     - 0.046
   * - Metal1, Metal2 and every lower via
     - 0.037 at most
     - 0.037 at most

.. list-table:: Static IR drop, both levels added (at most 3% of each rail)
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Release 1.1
   * - VDD
     - 0.044% + 0.850% = 0.894%
     - 0.044% + 0.757% = 0.801%
   * - VSS
     - 0.038% + 1.111% = 1.149%
     - 0.038% + 0.997% = 1.035%

The core's own drop and its worst current density (0.157 of the limit) are unchanged, since the
core's grid is release 1.0's. Metal3 to Metal5 rise from 0.033 to 0.046 of the limit beside the
west VSS pad, far inside it.

Fill and the parasitics
-----------------------

The sign-off parasitics of every core and chip leave the fill out, because the fill is drawn into
the GDS after the DEF is written (``runs/fill_parasitics.rst``). The fill keeps 0.430 um from the
metal of Metal1 to Metal5 and 3.050 um on TopMetal1, as measured over each whole core. Taken as
grounded metal, which is an upper bound, the fill leaves the frozen core's worst functional setup
path at +0.172 ns and the late-change core's at +0.183 ns, where sign-off gives +0.384 and
+0.385 ns. Release 1.1 keeps a margin on that bound. Release 2.0 does not: its +0.024 ns scan-input
bound would miss by 0.038 ns, and its worst path between registers would keep +0.010 ns. That is
listed as open for release 2.0.

Sign-off runs
-------------

Each whole run of release 1.1 ran once in the working build on 2026-12-21 and 22, the recorded run
of each configuration first and then its release run. The lock was compared in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (UTC)
     - Verdict
   * - ``fsc_core --record``
     - 22:39 to 23:31
     - SIGNOFF PASS, 29 passed
   * - ``fsc_core_eco --record``
     - 22:52 to 23:41
     - SIGNOFF PASS, 30 passed
   * - ``fsc_chip --record``
     - 23:31 to 00:19
     - SIGNOFF OPEN on routing (``top_layer``), 29 passed
   * - ``fsc_chip_eco --record``
     - 23:41 to 00:30
     - SIGNOFF OPEN on routing (``top_layer``), 29 passed
   * - ``fsc_core --release``
     - 23:38 to 00:29
     - SIGNOFF PASS, 30 passed
   * - ``fsc_core_eco --release``
     - 23:41 to 00:33
     - SIGNOFF PASS, 31 passed
   * - ``fsc_chip --release``
     - 00:19 to 00:56
     - SIGNOFF FAIL on routing alone, 30 passed
   * - ``fsc_chip_eco --release``
     - 00:30 to 01:07
     - SIGNOFF FAIL on routing alone, 30 passed

The routing item is the ``tool:`` row of ``signoff/pending``, tried again in these runs with the
command's version 1.6d and failing the same way (55 bond pads on TopMetal2). The recorded figures in
``runs/signoff.csv`` did not change, since the fill and the joints reach none of them. Every own
check passed on these runs: scan shift, four-state, core equivalence, die, signal layers, the
ECO chip held to the frozen chip, current density of both levels, IR drop of both levels and flat
timing (func setup +0.340 ns, hold +0.037 ns, the same as release 1.0).

Release 2.0 on the step graph
-----------------------------

``make signoff`` now runs its steps as a graph (``signoff.mk``). To try the graph on real runs,
``make signoff-fsc3`` ran release 2.0's steps in the working build on commit ``57ab2da``, from
2026-12-22 01:12 UTC. The core's build was up to date. The chip's final DEF was copied again and
its GDS streamed, sealed, filled and checked again (1,416 s), because the die check was a
dependency by date and the working tree's copy was newer than the build. The chip's flow now copies
that script into its inputs on a change of content, as it does for its other scripts, and runs the
repository's own (``runs/release11_signoff.rst``).

.. code-block:: text

   signoff-fsc3-filler-core   PASS     62 s  drc_tiles: PASS
   signoff-fsc3-filler-chip   PASS    142 s  drc_tiles: PASS
   signoff-fsc3-core-recorded PASS   3660 s  fsc3_core: SIGNOFF PASS
   signoff-fsc3-chip-recorded FAIL   2977 s  fsc3_chip: SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing
   signoff-fsc3-core-release  PASS   3205 s  fsc3_core release: SIGNOFF PASS

The own checks of the derivative passed (scan shift, four-state, die, signal layers, current
density 0.105 in the core and 0.428 at the chip, IR drop, flat timing), and the recorded figures
in ``runs/signoff.csv`` did not change. The core's release run and the chip's recorded run ran side
by side and peaked at 31 GB. The chip's release run followed its recorded run from 03:03 to 03:51 and failed on coverage, mutants and routing (28 passed), as in the run of ``runs/release2_signoff.rst``. The graph took 2 h 38 min for release 2.0 alone.

Not run
-------

* The whole maximal deck ran over the frozen core only, not over the late-change core or either
  chip. The two cores differ in the late change's 30 cells and 67 rerouted nets and in the fill
  around them.
* The kit's main and antenna decks run inside each whole sign-off run, not separately.
* The fill's effect as floating rather than grounded metal (``runs/fill_parasitics.rst``).

The ``make signoff`` run of both releases from a fresh clone is recorded in
``runs/release11_signoff.rst``.
