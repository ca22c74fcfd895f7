``make signoff`` of both releases
=================================

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ECO_THREADS=5 SIGNOFF_FSC3_THREADS=4
SIGNOFF_FSC3_RUN_THREADS=13`` started on commit ``d8eb3ae`` on 21 December at 17:27:36 UTC, in a
fresh clone whose ``build/`` was a link to an empty folder. It built release 1.0's frozen core, ran
release 1.0's frozen and ECO chains side by side, and built the derivative's core and chip beside
them. Release 1.0's steps ended after 8,905 s, at 19:56. Every whole run judged every check, with no
``--only``.

The derivative's whole runs then stopped at once. That commit ran them with ``--record`` and
``--release`` together, and the sign-off command refuses the pair ("CI and releases compare figures
with the record; write it in a run of your own"), so the own checks that read those runs failed
too. Commit ``60c45e0`` runs each level twice at once instead, the recorded run and the release run
with half the threads each. ``make signoff-fsc3 SIGNOFF_FSC3_THREADS=4 SIGNOFF_FSC3_RUN_THREADS=14``
ran on that commit in the same clone and build from 19:59:55 to 21:43:04 UTC. Its builds found
every stage up to date (1 s each), so the derivative was judged on the layout that ``d8eb3ae``
built. The two commits differ only in ``signoff.mk`` and in files that no build reads. In that run the
core's release run, beside the core's recorded run, was killed by the kernel when memory ran out
(47 GB), so ``make signoff-fsc3-core-release SIGNOFF_THREADS=5`` ran it again alone from 20:52:52
UTC to 21:48:58 UTC, beside the chip's two runs. Commit ``d1fe35e`` runs the core's two runs
one after the other. The sequence is therefore not one uninterrupted ``make signoff``.

While release 1.0's chains ran, up to eight further threads of other work ran on the same machine,
which lengthened the whole runs against the record of ``runs/signoff_run.rst``.

Release 1.0
-----------

.. code-block:: text

   SIGNOFF PASS fsc_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The lock check had nothing to compare in the clone until its ``../shared`` was linked at 19:06, so
it is not applicable in three of these runs. Every figure equals the run on ``6a20eea``.

.. code-block:: text

   signoff-core-build         PASS    970 s  Core built to GDS
   signoff-chip-build         PASS   1023 s  Chip built to GDS
   signoff-core-run           PASS   3412 s  fsc_core: SIGNOFF PASS
   signoff-chip-run           FAIL   2135 s  fsc_chip: SIGNOFF OPEN fsc_chip (not signed off): 28 passed; open: routing
   signoff-scan-shift         PASS      3 s  scan-shift: simulator exit 0 after 2 s
   signoff-fourstate          PASS      0 s  FOURSTATE PASS: no control output is unknown after reset
   signoff-core-equiv         PASS     31 s  CORE EQUIV PASS: 3_place.odb equals the RTL in 30 s
   signoff-die                PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-signal-layers      PASS      1 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total           PASS      0 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core            PASS     62 s  em_check: PASS ... (worst 0.157) in build/signoff/fsc_core
   signoff-em-chip            PASS      2 s  em_check: PASS ... (worst 0.877) in build/signoff/fsc_chip
   signoff-flat-timing        PASS     43 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions
   signoff-core-eco-build     PASS    862 s  Core late change built to GDS
   signoff-chip-eco-build     PASS   1255 s  Chip with the late change built to GDS
   signoff-core-eco-run       PASS   3826 s  fsc_core_eco: SIGNOFF PASS
   signoff-chip-eco-run       FAIL   1921 s  fsc_chip_eco: SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing
   signoff-die-eco            PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-chip-eco-unchanged PASS      1 s  check_unchanged: PASS, die, pins and placement as frozen
   signoff-signal-layers-eco  PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total-eco       PASS      0 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core-eco        PASS     42 s  em_check: PASS ... (worst 0.157) in build/signoff/fsc_core_eco
   signoff-em-chip-eco        PASS      2 s  em_check: PASS ... (worst 0.878) in build/signoff/fsc_chip_eco
   signoff-flat-timing-eco    PASS     25 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions

Flat timing of both levels, worst slack in ns (frozen, and the ECO design where it differs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.340
     - +0.184
   * - func
     - fast
     - +2.285
     - +0.037 (ECO +0.038)
   * - shift
     - slow
     - +17.692
     - +0.148
   * - shift
     - fast
     - +18.960
     - +0.037 (ECO +0.038)

The IR drop of both levels adds to 0.894% on VDD and 1.149% on VSS (ECO 1.150%) against 3%.

Release 2.0
-----------

The derivative's layout is the one judged in ``runs/fsc3_closure.rst`` (commit ``c3123b7``) but for
the Metal3 to Metal5 fill. The rebuilt core's final DEF, netlist, LEF and Liberty views are byte
for byte those of that run, and its GDS equals the one that ``runs/fsc3_fill_spacing.rst`` checked
with the kit's maximal deck, record for record but for the header dates.

.. code-block:: text

   SIGNOFF PASS fsc3_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

Release runs (``--release``, into ``build/signoff/NAME_release``):

.. code-block:: text

   SIGNOFF PASS fsc3_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc3_chip (not signed off): 28 passed; failed: coverage, mutants, routing; not applicable: frozen, rebuilt, faults

The chip's three items are the rows of ``signoff/pending``: ``routing`` ``top_layer``, the
command's fault for a pad ring, and ``coverage`` and ``mutants``, which fail on the two failing
runs of the edge bench (``runs/fsc3_edge_conditions.rst``). Under ``--release`` the chip's record
check compared its figures with ``signoff.csv`` and passed.

.. code-block:: text

   signoff-fsc3-core-build    PASS   2786 s  Derivative core built to GDS (d8eb3ae)
   signoff-fsc3-chip-build    PASS   2230 s  Derivative chip built to GDS (d8eb3ae)
   signoff-fsc3-core-build    PASS      1 s  Derivative core built to GDS
   signoff-fsc3-chip-build    PASS      1 s  Derivative chip built to GDS
   signoff-fsc3-core-run      FAIL   2898 s  fsc3_core: SIGNOFF PASS (its release run killed)
   signoff-fsc3-scan-shift    PASS      7 s  scan-shift: simulator exit 0 after 4 s
   signoff-fsc3-fourstate     PASS      2 s  FOURSTATE PASS: no control output is unknown after reset
   signoff-fsc3-em-core       PASS     88 s  em_check: PASS ... (worst 0.105) in build/signoff/fsc3_core
   signoff-fsc3-chip-run      FAIL   3135 s  fsc3_chip release: SIGNOFF FAIL fsc3_chip (not signed off)
   signoff-fsc3-die           PASS      2 s  check_die: PASS, die 4380.00 x 1752.00 um, 71 pads, u_core placed
   signoff-fsc3-signal-layers PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-fsc3-em-chip       PASS      3 s  em_check: PASS ... (worst 0.428) in build/signoff/fsc3_chip
   signoff-fsc3-ir-total      PASS      0 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-fsc3-flat-timing   PASS     52 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions

.. list-table:: Release 2.0's main figures
   :header-rows: 1

   * - Figure
     - Core
     - Chip
   * - setup slack, slow corner
     - +0.024 ns (a scan input's 7.5 ns functional bound), +0.280 ns between registers
     - +0.373 ns
   * - hold slack, fast corner
     - +0.109 ns
     - +0.335 ns
   * - flat timing, func / shift
     - setup +0.044 / +17.151 ns, hold +0.134 / +0.109 ns
     -
   * - power, workload, typical corner
     - 134.1 mW
     - 143.7 mW
   * - IR drop, both levels added
     - VDD 0.934%, VSS 1.188%
     -
   * - current density, worst
     - 0.105 of the limit
     - 0.428 of the limit
   * - cells
     - 82,002 synthesized, 99,861 placed, 56.4% routed
     -
   * - outline
     - 3,654.72 x 1,031.94 um, within the ``die_area_um2`` goal
     - 4,380 x 1,752 um, within the ``die_area_um2`` goal
   * - throughput
     - 56.176 Mpx/s core side
     - 50.000 Mpx/s at the engine with no wait
   * - coverage and mutants
     - lines 100%, branches 99.9%, mutants 28 of 30
     - open, see above

``make handoff`` then wrote the hand-off views of both releases from this build
(``doc/integration.rst``): ``make -j 4 handoff`` took 21:43 to 21:46 UTC and wrote 38 views and
checksums for each of ``frozen``, ``eco`` and ``fsc3``, with flat timing and IR equal to the own checks.

Not run here: the kit's maximal deck (``make fsc3-fill-drc``, about 8.5 core-hours, recorded in
``runs/fsc3_fill_spacing.rst``), the stricter antenna deck, the proof jobs ``make lane-equiv`` and
``make fsc3-recip-equiv``, and release 1.0's release runs.

