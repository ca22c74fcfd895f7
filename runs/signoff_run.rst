``make signoff`` from a clean checkout
======================================

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ECO_THREADS=5 SIGNOFF_FSC3_THREADS=4
SIGNOFF_FSC3_RUN_THREADS=12`` ran on commit ``6a20eea``, in a fresh clone whose ``build/`` was a link
to an empty folder, on 21 December from 04:11 to 07:55, when it was stopped in the derivative chip's
DRC. It built release 1.0's frozen core, then ran release 1.0's frozen and ECO chains side by side,
while the derivative's core and chip were built beside them. Each of release 1.0's chains built its chip to GDS, ran the whole sign-off runs of its
core and chip with ``--record``, and ran the project's own checks. The derivative's whole runs and
own checks followed once release 1.0's steps had ended, after 5,425 s. Every whole run judged every
check, with no ``--only``.

Release 1.0
-----------

All four verdicts of release 1.0 come from this one run.

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   signoff-core-build         PASS    633 s  Core built to GDS
   signoff-chip-build         PASS    730 s  Chip built to GDS
   signoff-core-run           PASS   1672 s  fsc_core: SIGNOFF PASS
   signoff-chip-run           FAIL   1542 s  fsc_chip: SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: r
   signoff-scan-shift         PASS      2 s  scan-shift: simulator exit 0 after 1 s
   signoff-fourstate          PASS      1 s  FOURSTATE PASS: no control output is unknown after reset, on the RTL
   signoff-core-equiv         PASS     20 s  CORE EQUIV PASS: 3_place.odb equals the RTL in 20 s, Verdict: EQUIVA
   signoff-die                PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-signal-layers      PASS      1 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total           PASS      0 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core            PASS     36 s  em_check: PASS, every segment and via of VDD, VSS within its limit (
   signoff-em-chip            PASS      2 s  em_check: PASS, every segment and via of VDD, VSS within its limit (
   signoff-flat-timing        PASS     29 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions
   signoff-core-eco-build     PASS    521 s  Core late change built to GDS
   signoff-chip-eco-build     PASS    771 s  Chip with the late change built to GDS
   signoff-core-eco-run       PASS   1843 s  fsc_core_eco: SIGNOFF PASS
   signoff-chip-eco-run       FAIL   1580 s  fsc_chip_eco: SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed;
   signoff-die-eco            PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-chip-eco-unchanged PASS      0 s  check_unchanged: PASS, die, pins and placement as frozen
   signoff-signal-layers-eco  PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total-eco       PASS      1 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core-eco        PASS     43 s  em_check: PASS, every segment and via of VDD, VSS within its limit (
   signoff-em-chip-eco        PASS      2 s  em_check: PASS, every segment and via of VDD, VSS within its limit (
   signoff-flat-timing-eco    PASS     30 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions

Both chips are ``SIGNOFF OPEN`` on one item, ``routing`` ``top_layer``, which ``signoff/pending``
lists as a fault of the command: it counts each chip's 55 signal ports, its bond pads on TopMetal2,
as signal nets above Metal5. ``scripts/check_signal_layers.py`` stands in and passed on both chips.
``make signoff`` counts an OPEN verdict as a failed step.

The figures equal those that the README gives for release 1.0, and the final DEFs of the frozen core,
the ECO core and the chip are byte for byte those of the ``make signoff`` run on ``257b5a4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsc_core``
     - ``fsc_chip``
     - ``fsc_core_eco``
     - ``fsc_chip_eco``
   * - setup slack, ns
     - +0.384
     - +0.488
     - +0.385
     - +0.488
   * - hold slack, ns
     - +0.037
     - +0.285
     - +0.038
     - +0.285
   * - cells synthesized, placed
     - 60,507, 70,031
     -
     - 60,426, 70,061
     -
   * - power, mW
     - 118.2
     - 126.3
     - 118.3
     - 126.3
   * - mutants, all and control
     - 96.7%, 100%
     - 90%, 100%
     - 96.7%, 100%
     - 90%, 100%

Own checks: flat timing func setup +0.340 ns and hold +0.037 ns, shift setup +17.692 ns and hold
+0.037 ns; IR drop of both levels VDD 0.894% and VSS 1.149%; current density worst 0.157 of the
limit in the core and 0.877 at the chip (0.878 for the ECO chip); die 4,145 x 1,658 um with 71 pads;
the ECO chip's die, pins and placement as frozen.

The run is on ``6a20eea``, which precedes the test-mode bench of ``tests/fsc_test_mode_tb.sv``. The
chips' mutants here are therefore release 1.0's 27 of 30; with that extra bench they are 28 of 30
(``runs/chip_survivors.rst``), and a release counts 27 of 30 in either case.

Three-lane derivative
---------------------

The derivative's core and chip were built beside release 1.0's chains, and its whole runs followed
them.

.. code-block:: text

   signoff-fsc3-core-build    PASS    826 s  Derivative core built to GDS
   signoff-fsc3-chip-build    PASS    981 s  Derivative chip built to GDS
   signoff-fsc3-core-run      FAIL   1890 s  fsc3_core: SIGNOFF FAIL fsc3_core (not signed off): 27 passed; faile
   signoff-fsc3-scan-shift    PASS      2 s  scan-shift: simulator exit 0 after 1 s
   signoff-fsc3-fourstate     PASS      0 s  FOURSTATE PASS: no control output is unknown after reset, on the RTL
   signoff-fsc3-em-core       PASS     45 s  em_check: PASS, every segment and via of VDD, VSS within its limit (

.. code-block:: text

   SIGNOFF FAIL fsc3_core (not signed off): 27 passed; failed: drc; not applicable: frozen, rebuilt, levels, goals, faults, record

The core failed three DRC rules, which ``runs/fsc3_first_pass.rst`` explains and
``signoff/pending`` now lists. The chip's whole run passed 25 checks, left ``routing`` open on the
command's count of the bond pads and ``lvs`` in error because the core is not signed off, and was in
its DRC when the run was stopped at 07:55. With the core not signed off, that DRC looks inside the
core, and its extra-rule decks had run 96 minutes. The derivative's steps after the chip's run
(die, signal layers, current density at the chip, IR total, flat timing) did not run in the chain;
they were run by hand on a ``--only`` run of the chip on the same build, with the results in
``runs/fsc3_first_pass.rst``.

