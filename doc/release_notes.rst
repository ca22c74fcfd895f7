Humenne-FSC release notes
=========================

Humenne-FSC has five releases, all built from this repository. Release 1.2 is the two-lane
design, ``fsc_core`` in ``fsc_chip``, with the late change as an ECO design (``fsc_core_eco`` in
``fsc_chip_eco``). Release 2.1 is the three-lane derivative, ``fsc3_core`` in ``fsc3_chip``, which
holds the engine's full 50 Mpx/s. Both are releases 1.1 and 2.0 with three defects at the ports
mended, clock gates in the RTL and scan shift judged on the final netlists. Releases 1.0, 1.1 and
2.0 stay buildable from their own commits.

Releases 1.2 and 2.1
--------------------

The cores of releases 1.2 and 2.1 are commit ``31c12b5``, on which ``make signoff-recorded`` laid
out every level and ran the recorded whole runs (``runs/release12_signoff.rst``). Their chips were
laid out again at commit ``a12a000``: on ``31c12b5`` the chips' TopMetal2 straps lay 0.84 um
beside the bands that the core's fill keeps free for them, so the core's TopMetal2 fill came
within 2.21 um of them (the kit's TM2Fil.c asks 3.0 um), and the ring's TopMetal2 wires were 12 um
wide and 2 um apart (TM2.bR, recommended, asks 5.0 um). The sign-off command showed neither,
since it checks a chip with its core as a block of its own. No input of the cores changed, and
their recorded runs on the later commit give the figures of ``31c12b5`` again. Releases 1.1 and
2.0 stay signed off at their cores on commit ``1886bfb``.

* The chip's power grid lays its straps in the core's bands (``CHIP_STRAP_BANDS``) and stops if a
  strap over the core lies outside them; the ring's TopMetal2 wires are 10.5 um wide and 5 um
  apart, with the same outer edge (``runs/kit_decks.rst``).
* ``make kit-decks-chips`` runs the kit's main and maximal decks over each chip as a whole, and
  ``make signoff`` runs it for every chip.

* A band completes only when its edge walk and the walk's stages are empty, so the next band's
  first line no longer takes edges of the old walk, and every edge of the old band gets its
  x + dx.
* The host receiver drops every beat on an edge at which ``host_ready`` still shows the hold, so
  the first word after ``rst_n`` or a soft reset is the host's first word.
* The two-lane release starts a long line at 200 committed words, as the three-lane release does,
  so the engine no longer waits about 30 ``eng_clk`` cycles at each line start
  (specification, "Line start").
* Twenty-three clock gates clock 854 flip-flops of the stack fetch, image fetch and ring, with the
  test enable on ``scan_en`` (specification, "Scan and clock gating"). The workload power of the
  two-lane core fell from 118.2 mW to 95.7 mW, and the three-lane core's from 134.1 to 130.5 mW.
  The core's soft reset stays on the free clock, so that a gate-level simulation that starts in
  reset clears it.
* The two-lane core's flow repairs the hold of ``rst_n`` in shift mode at the chip's arrival
  (specification, "Timing budgets").
* The chip's routing keeps off Metal5 over the core (specification, "Power").
* The two-lane core's fill adds Activ beside the macros, which the clock gates had left under the
  kit's 35% minimum.
* The derivative's timing ECO shrinks the hold delays it finds on ``host_data[1:0]`` and repairs
  in two rounds (``CORE_ECO_INPUT_DELAYS`` in ``flow/fsc3/config.mk``, ``flow/core/eco.tcl``).
* ``make signoff`` shifts the scan chains of each core's final database, the late-change core's
  included.
* ``tests/fsc_port_tb.sv`` runs the cases of the three defects in all six configurations.
* The specification's "Schedule and throughput" holds both lane counts to three throughput
  conditions, the third for a run of groups that ends a line, since the two-lane release now
  starts a line at 200 committed words as well.
* ``make handoff`` writes the views of both releases from these layouts (integration notes,
  "Status of the views").

Recorded runs:

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc3_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

Release runs (``--release``):

.. code-block:: text

   SIGNOFF PASS fsc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fsc3_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL fsc_chip_eco (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL fsc3_chip (not signed off): 28 passed; failed: coverage, mutants, routing; not applicable: frozen, rebuilt, faults

``fsc3_chip``'s ``coverage`` and ``mutants`` meet their bars in the release run and fail only on
their pending rows, which hold the edge bench's failing runs in the recorded run.

Open in releases 1.2 and 2.1:

* The chips' ``routing`` ``top_layer`` rows, a fault of the sign-off command, and ``fsc3_chip``'s
  edge runs, as in releases 1.1 and 2.0.
* The late change's bench, a locked file, accepts the old colour for 16 spans after a record write,
  where the specification's "Late change" allows the span being cut and four more.
* The two-lane chips' release runs catch 25 of 30 mutants, under the 85% bar.
* The output unit's assertion at ``rtl/fsc_output.v`` line 651 can fire in a simulation that
  starts from a random state before a reset.
* With the density fill taken as grounded metal, an upper bound, release 2.1's core keeps
  +0.011 ns of functional setup slack and has one slew over the output FIFO's input limit
  (``runs/fill_parasitics.rst``).
* Both chips fail the kit's own antenna deck at two ``sg13g2_decap_4`` cells south of the core,
  whose gates are tied to the supplies (``runs/antenna_strict.rst``).
* A ``make signoff`` from a fresh clone was not run for these layouts. The kit's maximal deck marks
  nothing in the three cores, and was not run over the chips.

Release 1.1
-----------

Release 1.1 is the two-lane design at commit ``6b953ef``. It keeps release 1.0's RTL, netlists,
placement and signal routing: the routed DEFs of both cores equal release 1.0's byte for byte, and
each chip keeps its die, cells, pins and signal nets (``make release11-def-compare``,
``runs/release11_layout.rst``). Two things change.

* The fill of both cores goes through the spaced placement on Metal2 to Metal5
  (``CORE_FILL_ARGS`` in ``flow/core/core.mk``), so that no two fill strips come within the kit's
  0.42 um fill space. The kit's filler rules marked 81, 123, 40 and 18 pairs on Metal2 to Metal5 of
  release 1.0's frozen core, and 81, 124, 40 and 17 on its late-change core and in the chips. They
  mark none on any of release 1.1's layouts.
* The east and west supply pads' joints get cuts to the ring, 2.0 um apart, as in release 2.0
  (``CHIP_JOINT_RING_VIAS``, ``CHIP_JOINT_VIA_PITCH`` in ``flow/chip/chip.mk``). The worst TopVia2
  cut falls from 0.877 to 0.425 of the kit's limit, and the IR drop of both levels from 0.894% to
  0.801% on VDD and from 1.149% to 1.035% on VSS.

Later commits change the sign-off steps, documents, run records and own scripts that no build
reads, and how the chip's flow runs its die check (``775963a``, ``1886bfb``), which changes no
layout. ``make signoff`` now runs the kit's filler rules on every core and chip layout of both
releases as an own check, because the sign-off command's maximal deck leaves them out.

Whole sign-off runs of release 1.1 in the ``make signoff`` run of both releases from a fresh clone
on commit ``1886bfb``, 2026-12-22 (``runs/release11_signoff.rst``):

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Release runs (``signoff run --release``):

.. code-block:: text

   SIGNOFF PASS fsc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fsc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip_eco (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

Closed in release 1.1:

* Fill pairs under the kit's fill space in both cores and both chips.
* The 0.877 current-density margin at the west supply pad's joint.
* The kit's filler rules are judged in ``make signoff`` for every layout, failing on any marker.
* The maximal deck with its filler rules ran in tiles over the whole new frozen core
  (``runs/release11_layout.rst``).

Open in release 1.1:

* ``fsc_chip*:routing:top_layer`` in ``signoff/pending``, as in release 1.0. Under ``--release``
  the chips fail on that row alone.
* ``fsc_chip_eco`` has no ``[frozen]`` table, as in release 1.0; ``scripts/check_unchanged.py``
  stands in.
* The 37 ps hold margin into a level memory's data input at the fast corner, as in release 1.0.
* Activ stands 0.15 points above the kit's 35% minimum in both cores. It is the cells' own
  diffusion and has no fill.
* The sign-off parasitics leave the fill out. With the fill taken as grounded metal, an upper
  bound, the worst functional setup path keeps +0.172 ns in the frozen core and +0.183 ns in the
  late-change core (``runs/fill_parasitics.rst``). At the fast corner the worst hold slack goes
  from +0.037 ns to +0.076 ns with grounded fill, which is no bound for hold.
* The chip survivors of release 1.0 stand unchanged.

How to build release 1.0
------------------------

Release 1.0 is commit ``1864a2f``. Clone the repository, check that commit out, link ``build/`` to
an empty folder and run ``make signoff`` there, or run ``make release10-build`` from this
repository, which clones it into ``build/release10`` and routes both cores and both chips.
Release 1.0's records stay in ``runs/`` (``runs/release2_signoff.rst`` holds its last whole runs).

Release 2.0
-----------

Release 2.0 is the three-lane derivative at commit ``d8eb3ae``. Its RTL froze at commit
``8e3face`` with ``LANES`` = 3, a die of 4,380 x 1,752 um (7,673,760 um2), a core of
3,654.72 x 1,031.94 um (3,771,452 um2) and 51.9% utilization at floorplan, which are now the
``die_area_um2`` goals of ``fsc3_chip`` and ``fsc3_core``. Later commits change how ``signoff.mk``
starts the derivative's whole runs, and documents, run records and own checks that no build reads.

Its verdicts were first given by the ``make signoff`` run of ``runs/release2_signoff.rst``, whose
derivative steps ran again on commit ``60c45e0`` with the same build. The uninterrupted ``make
signoff`` run of both releases on commit ``1886bfb`` (``runs/release11_signoff.rst``) rebuilt the
same core DEF and gave the same verdicts and figures:

.. code-block:: text

   SIGNOFF PASS fsc3_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

Release runs (``signoff run --release``):

.. code-block:: text

   SIGNOFF PASS fsc3_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc3_chip (not signed off): 28 passed; failed: coverage, mutants, routing; not applicable: frozen, rebuilt, faults

Every own check of the derivative passed in that run: scan shift, four-state, die, signal layers,
current density (worst 0.105 of the limit in the core, 0.428 at the chip), IR drop of both levels
(VDD 0.934%, VSS 1.188%) and flat timing (func setup +0.044 ns, hold +0.134 ns).

Closed in release 2.0:

* The core's Metal3 to Metal5 fill left pairs of strips under the kit's 0.42 um fill space where a
  fill polygon splits at a neck. The derivative's fill now passes those layers through the spaced
  placement that Metal2 already had (``--spaced``), and the kit's maximal deck with its filler
  rules, run in 175 tiles over the whole core, marks nothing in any of its 272 rules, where the filler
  rules marked 186, 70 and 22 pairs on Metal3, Metal4 and Metal5 before (``runs/fsc3_fill_spacing.rst``).
* The throughput conditions are tested at their edge by ``tests/fsc3_edge_tb.sv``, an extra bench
  of ``fsc3_chip`` (``runs/fsc3_edge_conditions.rst``). The specification's "Throughput" section now
  states a third condition for a line's end, and that the conditions are sufficient.
* The floorplan as built is described in the specification, with the broadcast paths' lengths,
  stages and slacks and a placement picture by unit (``runs/fsc3_floorplan_as_built.rst``). Every
  broadcast stage has more slack than the core's worst path between registers, so the placement
  stands.
* ``make handoff`` writes the derivative's hand-off views (``doc/integration.rst``).
* The derivative's whole runs are recorded in ``runs/signoff.csv`` and judged by the release bars.

Open in release 2.0:

* ``fsc3_chip:routing:top_layer`` in ``signoff/pending``, the same fault of the sign-off command as
  release 1.0's chips, with ``scripts/check_signal_layers.py`` standing in. Under ``--release`` the
  chip fails on it.
* ``fsc3_chip:coverage:run`` and ``fsc3_chip:mutants:run`` in ``signoff/pending``. Two runs of the
  edge bench fail and stay in as misses. In ``edge_end`` the engine waits 111 ``eng_clk`` cycles
  before a line that follows a cluster 1.98 words inside the running condition, because the next
  line needs 200 committed words of its own. In ``edge_beyond`` the engine never waits 2.55 words
  past the condition, because the design's own edge lies about 35 words further. The fix is in the
  specification, not the RTL: a third condition for a line's end, and the statement that the
  conditions are sufficient. The command measures the chip's coverage and mutants only when every
  run passes, so those figures come from ``fsc3_core`` alone.
* The thinnest setup margins are the scan-input bounds that ``scan_en`` holds idle in functional
  mode: +0.024 ns in the core (``host_data[6]``) and +0.044 ns flat (``host_data[0]``, behind the
  chip's ``sg13g2_buf_1`` repeater ``load_slew1``). Between registers the core has +0.280 ns.
* The read of ``u_image_ram0`` into ``bank0_q`` has +0.294 ns, the closest broadcast stage, because
  the register stands past the macro's east end (``runs/fsc3_floorplan_as_built.rst``).
* Mutant survivors: in the core, the engine clock mux's select at the hard-reset bypass (its timing
  shows only with cell delays) and entry 250 of the clip reciprocal table (the divisor never
  exceeds 227, but the equivalence proof of ``make fsc3-recip-equiv`` stays undecided, so it fails,
  ``runs/fsc3_recip_proof.rst``); in the chip, the image memory's read enable held at a pending
  read.
* No antenna diode stands beside the core's two north inputs and the pad inputs that its engine
  outputs drive (27 targets). The kit's antenna deck, changed at run time so that no driver counts
  as a diode, ran once by hand on the chip GDS and marked nothing. It was not seen to fail on a bad
  input, and ``make signoff`` does not run it.
* Metal3 is filled to 35.32% in the core, 0.32% above the kit's minimum. A grid pass 0.1 um
  coarser would take it under (``runs/release11_layout.rst``).
* The sign-off parasitics leave the fill out. With the fill taken as grounded metal, an upper
  bound, the +0.024 ns scan-input path from ``host_data[6]`` misses by 0.038 ns and the worst path
  between registers keeps +0.010 ns (``runs/fill_parasitics.rst``). Floating fill adds less, by an
  amount that was not estimated, so the margin is unproven rather than shown to be missed.
  At the fast corner grounded fill takes the worst hold slack in scan shift from +0.109 ns to
  +0.091 ns, which is no bound for hold.
  The derivative's layout is not changed for it in this release.
* ``make signoff`` does not run the maximal deck (about 8.5 core-hours over the whole core).

Release 1.0
-----------

Release 1.0 is the design at commit ``1864a2f``. Its RTL froze at commit ``02a3fc2`` with
``LANES`` = 2, a die of 4,145 x 1,658 um and a core utilization of 52%. The ECO design is that RTL
with ``eco/rtl.patch``, built as an ECO on the frozen routed core (``runs/late_change_eco.rst``).
Later commits leave its layouts as they were. ``make chip-gds`` and ``make chip-eco-gds`` in fresh
clones at ``8b37827`` and ``f509678`` gave byte-equal final DEFs of both cores and both chips and
byte-equal Liberty views of the frozen core, and GDS files equal but for their header dates
(``runs/fsc3_closure.rst``).

Its four verdicts come from release 1.0's part of the ``make signoff`` run of
``runs/release2_signoff.rst``, on commit ``d8eb3ae`` from a fresh clone with an empty build folder,
and every figure equals that of the earlier run in ``runs/signoff_run.rst``:
``fsc_core`` and ``fsc_core_eco`` SIGNOFF PASS, ``fsc_chip`` and ``fsc_chip_eco`` SIGNOFF OPEN on
``routing`` ``top_layer`` alone, and every own check passing. Its release runs were not repeated.

.. list-table:: Release runs (``signoff run --release``, on the build of the ``make signoff`` run on ``257b5a4``)
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``fsc_core``
     - SIGNOFF PASS, 30 checks passed
   * - ``fsc_chip``
     - SIGNOFF FAIL on routing (the open row below), 30 checks passed
   * - ``fsc_core_eco``
     - SIGNOFF PASS, 31 checks passed
   * - ``fsc_chip_eco``
     - SIGNOFF FAIL on routing (the open row below), 30 checks passed

Closed in release 1.0:

* the chip's DRC with the kit's main and extra rules, clean on both chips;
* density at both levels, with fill in the core's own layout and Metal2 fill inside the I/O cells
  (``runs/density_fill.rst``);
* the chip's shift mode, timed with shift-mode views of the core;
* current density at the chip, with every supply segment placed by ``scripts/em_check.py``;
* the IR drop of both levels;
* the late change, built as an ECO on the frozen core and signed off at the core.

Open in release 1.0:

* ``fsc_chip*:routing:top_layer`` in ``signoff/pending``. The routing check counts the chip's 55
  signal ports, which are its bond pads on TopMetal2 as every pad ring needs, as signal nets above
  Metal5. This is a fault of the command for a pad ring, so ``scripts/check_signal_layers.py``
  stands in, and it finds every signal wire of both chips on Metal1 to Metal5. A release allows no
  open item, so the chips fail under ``--release`` on that row alone.
* ``fsc_chip_eco`` has no ``[frozen]`` table. The ECO chip's DEF is the frozen chip's, byte for
  byte, and the frozen check refuses a start equal to the final layout.
  ``scripts/check_unchanged.py`` holds the ECO chip's die, pins and placed cells to the frozen chip
  instead, and the instance difference is bounded in ``fsc_core_eco``, where the change lies.
* The thinnest hold margin is 37 ps at the fast corner, into a level memory's data input. It rests
  on the kit's fast SRAM view, which is characterized at -55 C against -40 C for the cells.
* The thinnest current-density margin is one TopVia2 cut at a west supply pad's joint, at 0.877 of
  the kit's limit. The joints of the east and west supply pads have no cuts to the ring itself, so
  their current reaches the ring through the straps. Release 2.0's chip adds those cuts.
* The core's fill leaves pairs of strips under the kit's 0.42 um fill space where a fill polygon
  splits at a neck. The kit's filler rules mark 81, 123, 40 and 18 pairs on Metal2 to Metal5 of the
  frozen core and 81, 124, 40 and 17 on the ECO core (``runs/fsc3_fill_spacing.rst``). The sign-off
  command does not run those rules, and release 1.0's layout is not changed.
* Mutants that no bench run catches, at the chip: the image memory's read enable also raised on
  each write to its second bank, and a constant bit of lane 0's SetSat bound. Neither changes an
  output, for the reasons in ``runs/chip_survivors.rst``. The equivalence proof of the second
  (``make lane-equiv``) gives no answer within its budget, so it fails and the mutant is not
  proved. The test-mode bench ``tests/fsc_test_mode_tb.sv``, an extra bench of both chips, catches
  the host clock mux's test input. An extra bench does not count at a release, where the figure
  stays 27 of 30. The bars pass at both levels.
* The ECO's cells sit beside the registers that they feed, about 1,000 um from ``u_cache_ram``, so
  the spare region beside that macro holds no cell, and the cache word's free bits stay 0.
