``make signoff`` of release 1.1 and release 2.0
===============================================

``make signoff`` judged both releases in one run on commit ``1886bfb``, from 2026-12-22 04:29:45 UTC
to 08:28:50 UTC (14,345 s, 3 h 59 min). It ran in a fresh clone of the repository, whose ``build/``
was a link to an empty folder and beside which ``../shared`` stood from the start, so that the lock
was compared in every whole run. The build took 25 GB. It used the defaults of ``signoff.mk``: six
steps at once, the builds at the thread counts that built the released layouts (6 for the frozen
core and chip, 5 for the late change, 4 for release 2.0), 5 threads for a core's whole run and 4 for
a chip's. It built the six configurations from the RTL, ran the kit's filler rules on every core and
chip GDS, ran each configuration's whole sign-off run with ``--record`` and then with ``--release``,
and ran every own check. No step was started again.

Attempts
--------

The first attempt started on commit ``fc81a77`` at 04:05:22 UTC. Its chip build stopped at 04:17:50
after routing, in the chip's die check:

.. code-block:: text

   check_die: FAIL outline by the chip flow's rule: .../build/chip/flow/chip/die_size.tcl failed: couldn't read file ...
   check_die: FAIL core utilization: no core DEF .../build/chip/build/core/results/ihp-sg13g2/fsc_core/base/2_floorplan.def
   check_die: FAIL, 2 problems in .../build/chip/fsc_chip_5_2_route.def

The chip's flow had started to run ``scripts/check_die.py`` from a copy in the chip's inputs, so
that only a change of its content would redo the chip's final DEF. The script finds the die rule
and the core's floorplan from its own place in the tree, which the copy does not share. The working build
had never run the copy, so the fault first showed in a fresh build. The attempt was stopped by hand
at 04:28:57, with the frozen core built and its recorded run under way. Commit ``1886bfb`` keeps the
copy as the mark of a change and runs the repository's script. The second attempt, recorded here,
started from a new clone at 04:29:45.

Beside the second attempt, an estimate of the fill's effect on hold (``runs/fill_parasitics.rst``)
ran on one thread from 04:40 to 05:11 UTC, and the own cases of CI ran for 26 s at 05:17. The
lowest free memory seen by a sampler every 30 s was 9.9 GB of 47, at 05:44 UTC, while the two
two-lane cores' release runs and the frozen chip's recorded run ran together. No run was killed.

Verdicts
--------

Recorded runs (``--record``, into ``build/signoff/NAME``):

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc3_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

Release runs (``--release``, into ``build/signoff/NAME_release``):

.. code-block:: text

   SIGNOFF PASS fsc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fsc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip_eco (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fsc3_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc3_chip (not signed off): 28 passed; failed: coverage, mutants, routing; not applicable: frozen, rebuilt, faults

The three chips are open on the ``routing`` ``top_layer`` item, which counts the 55 bond pads on
TopMetal2 as signal wires above Metal5. It is the ``tool:`` row of ``signoff/pending`` and was tried
again in this run with the command's version 1.6d, with the same result.
``scripts/check_signal_layers.py`` stands in and finds every signal wire of each chip on Metal1 to
Metal5. ``fsc_chip`` and ``fsc_chip_eco`` fail their release runs on that row alone.

Release 2.0's recorded chip run is open on coverage and mutants too, because the runs ``edge_end``
and ``edge_beyond`` of ``tests/fsc3_edge_tb.sv`` fail (``runs/fsc3_edge_conditions.rst``). The
release run leaves that extra bench out. Its coverage (lines 100%, branches 99.864%) and mutants
(28 of 30) pass their limits there, and the two items fail because their pending rows then match
nothing:

.. code-block:: text

   coverage pending/run  fail  nothing fails under the pending row fsc3_chip:coverage:run: remove the row
   mutants  pending/run  fail  nothing fails under the pending row fsc3_chip:mutants:run: remove the row

The rows stay, since the recorded run needs them while the edge runs fail. Every release run
compared its figures with ``runs/signoff.csv`` and the lock, and passed both.

Steps
-----

The summary that ``make signoff`` printed (time from the start of each step). A step is FAIL when
its whole run is not SIGNOFF PASS, so the six chip runs are the FAIL lines, and ``make signoff``
ended with exit status 2 after listing them.

.. code-block:: text

   signoff-core-build         PASS    914 s  Core built to GDS
   signoff-chip-build         PASS    912 s  Chip built to GDS
   signoff-core-eco-build     PASS    779 s  Core late change built to GDS
   signoff-chip-eco-build     PASS    883 s  Chip with the late change built to GDS
   signoff-fsc3-core-build    PASS   2323 s  Derivative core built to GDS
   signoff-fsc3-chip-build    PASS   1111 s  Derivative chip built to GDS
   signoff-filler-core        PASS     63 s  drc_tiles: PASS
   signoff-filler-chip        PASS     81 s  drc_tiles: PASS
   signoff-filler-core-eco    PASS     52 s  drc_tiles: PASS
   signoff-filler-chip-eco    PASS     71 s  drc_tiles: PASS
   signoff-fsc3-filler-core   PASS     65 s  drc_tiles: PASS
   signoff-fsc3-filler-chip   PASS     83 s  drc_tiles: PASS
   signoff-core-recorded      PASS   2114 s  fsc_core: SIGNOFF PASS
   signoff-core-release       PASS   2153 s  fsc_core release: SIGNOFF PASS
   signoff-chip-recorded      FAIL   1881 s  fsc_chip: SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt,
   signoff-chip-release       FAIL   1755 s  fsc_chip release: SIGNOFF FAIL fsc_chip (not signed off): 30 passed; failed: routing; not applicable: frozen
   signoff-core-eco-recorded  PASS   2193 s  fsc_core_eco: SIGNOFF PASS
   signoff-core-eco-release   PASS   2181 s  fsc_core_eco release: SIGNOFF PASS
   signoff-chip-eco-recorded  FAIL   1851 s  fsc_chip_eco: SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, 
   signoff-chip-eco-release   FAIL   2161 s  fsc_chip_eco release: SIGNOFF FAIL fsc_chip_eco (not signed off): 30 passed; failed: routing; not applicable
   signoff-fsc3-core-recorded PASS   2556 s  fsc3_core: SIGNOFF PASS
   signoff-fsc3-core-release  PASS   2956 s  fsc3_core release: SIGNOFF PASS
   signoff-fsc3-chip-recorded FAIL   2731 s  fsc3_chip: SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applica
   signoff-fsc3-chip-release  FAIL   2991 s  fsc3_chip release: SIGNOFF FAIL fsc3_chip (not signed off): 28 passed; failed: coverage, mutants, routing; n
   signoff-scan-shift         PASS      3 s  scan-shift: simulator exit 0 after 1 s
   signoff-fourstate          PASS      1 s  FOURSTATE PASS: no control output is unknown after reset, on the RTL and on .../build/core/results/ihp-sg13g
   signoff-core-equiv         PASS     37 s  CORE EQUIV PASS: 3_place.odb equals the RTL in 37 s, Verdict: EQUIVALENT (exit 0): the Lean checker accepted
   signoff-die                PASS      2 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-signal-layers      PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total           PASS      0 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core            PASS     54 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.157) in build/signoff/fsc_core
   signoff-em-chip            PASS      2 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.425) in build/signoff/fsc_chip
   signoff-flat-timing        PASS     28 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions
   signoff-die-eco            PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-chip-eco-unchanged PASS      0 s  check_unchanged: PASS, die, pins and placement as frozen
   signoff-signal-layers-eco  PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total-eco       PASS      1 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core-eco        PASS     75 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.157) in build/signoff/fsc_core_e
   signoff-em-chip-eco        PASS      3 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.425) in build/signoff/fsc_chip_e
   signoff-flat-timing-eco    PASS     36 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions
   signoff-fsc3-scan-shift    PASS      4 s  scan-shift: simulator exit 0 after 3 s
   signoff-fsc3-fourstate     PASS      2 s  FOURSTATE PASS: no control output is unknown after reset, on the RTL and on .../build/fsc3_core/results/ihp-
   signoff-fsc3-em-core       PASS     91 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.105) in build/signoff/fsc3_core
   signoff-fsc3-die           PASS      1 s  check_die: PASS, die 4380.00 x 1752.00 um, 71 pads, u_core placed
   signoff-fsc3-signal-layers PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-fsc3-em-chip       PASS      3 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.428) in build/signoff/fsc3_chip
   signoff-fsc3-ir-total      PASS      1 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-fsc3-flat-timing   PASS     63 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions

   === Sign-off took 14345 s
   SIGNOFF STEPS FAILED: signoff-chip-recorded signoff-chip-release signoff-chip-eco-recorded
   signoff-chip-eco-release signoff-fsc3-chip-recorded signoff-fsc3-chip-release

Figures
-------

The rebuilt cores' routed DEFs are release 1.0's byte for byte (SHA-256 ``d0e0f2b5...`` frozen,
``a61db229...`` late change), and release 2.0's core DEF equals the working build's
(``accc7199...``). Every figure below equals the single runs of ``runs/release11_layout.rst`` and
the record of ``runs/release2_signoff.rst``.

.. list-table:: Main figures of the run (sign-off command and own checks)
   :header-rows: 1

   * - Figure
     - ``fsc_core`` / ``fsc_core_eco``
     - ``fsc_chip`` / ``fsc_chip_eco``
     - ``fsc3_core``
     - ``fsc3_chip``
   * - setup slack, slow corner
     - +0.384 / +0.385 ns
     - +0.488 / +0.488 ns
     - +0.024 ns
     - +0.373 ns
   * - hold slack, worst mode and corner
     - +0.037 / +0.038 ns
     - +0.285 / +0.285 ns
     - +0.109 ns
     - +0.335 ns
   * - flat timing, func setup and hold
     - +0.340, +0.037 / +0.038 ns
     -
     - +0.044, +0.134 ns
     -
   * - flat timing, shift setup and hold
     - +17.692, +0.037 / +0.038 ns
     -
     - +17.151, +0.109 ns
     -
   * - IR drop, both levels added
     - VDD 0.801%, VSS 1.035%
     -
     - VDD 0.934%, VSS 1.188%
     -
   * - current density, worst
     - 0.157 of the limit
     - 0.425 of the limit
     - 0.105 of the limit
     - 0.428 of the limit
   * - power, workload, typical corner
     - 118.2 / 118.3 mW
     - 126.3 / 126.3 mW
     - 134.1 mW
     - 143.7 mW
   * - filler rules, markers
     - 0 / 0
     - 0 / 0
     - 0
     - 0
   * - mutants caught, recorded run
     - 29 of 30
     - 28 of 30
     - 28 of 30
     - open

The filler-rule step ran the kit's maximal deck with only its filler rules on the fill layers of
each whole GDS, in one window (50 to 83 s a layout). The two-lane chips count 28 of 30 mutants in
the recorded runs and 27 of 30 in the release runs, because the release run leaves out the
test-mode bench that catches mutant 1 (``runs/chip_survivors.rst``). The recorded runs wrote
``runs/signoff.csv`` again with the same content, so the clone's working tree stayed clean.

Not run
-------

* The kit's whole maximal deck with its filler rules (``runs/release11_layout.rst``,
  ``runs/fsc3_fill_spacing.rst``); ``make signoff`` runs the filler rules alone.
* The stricter antenna deck, and the proof jobs ``make lane-equiv`` and ``make fsc3-recip-equiv``.
* ``make handoff``, which writes the hand-off views from these builds.
* Release 1.0's layouts, which release 1.1 replaces.
