``make signoff`` from a clean checkout
======================================

``make signoff SIGNOFF_THREADS=8 SIGNOFF_ECO_THREADS=6`` ran on commit ``257b5a4``, in a fresh
clone whose ``build/`` was a link to an empty folder, on 20 December from 21:47 to 23:15. It built
the frozen core to its filled GDS and views, then ran the frozen and the ECO chains side by side:
each chain built its chip to GDS, ran the whole sign-off runs of its core and chip with
``--record``, and ran the project's own checks. Every whole run judged every check, with no
``--only``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL fsc_chip_eco (not signed off): 28 passed; failed: frozen, goals; open: routing; not applicable: rebuilt, faults, record

   fsc_chip_eco, whole run repeated alone on 1864a2f:
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Steps
-----

.. code-block:: text

   signoff-core-build         PASS    553 s  Core built to GDS
   signoff-chip-build         PASS    636 s  Chip built to GDS
   signoff-core-run           PASS   1644 s  fsc_core: SIGNOFF PASS
   signoff-chip-run           FAIL   1639 s  fsc_chip: SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; no
   signoff-scan-shift         PASS      2 s  scan-shift: simulator exit 0 after 1 s
   signoff-fourstate          PASS      1 s  FOURSTATE PASS: no control output is unknown after reset, on the RTL and on /v
   signoff-core-equiv         PASS     21 s  CORE EQUIV PASS: 3_place.odb equals the RTL in 21 s, Verdict: EQUIVALENT (exit
   signoff-die                PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-signal-layers      PASS      0 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total           PASS      1 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core            PASS     40 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.15
   signoff-em-chip            PASS      2 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.87
   signoff-flat-timing        PASS     28 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions
   signoff-core-eco-build     PASS    497 s  Core late change built to GDS
   signoff-chip-eco-build     PASS    709 s  Chip with the late change built to GDS
   signoff-core-eco-run       PASS   1813 s  fsc_core_eco: SIGNOFF PASS
   signoff-chip-eco-run       FAIL   1652 s  fsc_chip_eco: SIGNOFF FAIL fsc_chip_eco (not signed off): 28 passed; failed: f
   signoff-die-eco            PASS      1 s  check_die: PASS, die 4145.00 x 1658.00 um, 71 pads, u_core placed
   signoff-signal-layers-eco  PASS      1 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-ir-total-eco       PASS      0 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-em-core-eco        PASS     52 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.15
   signoff-em-chip-eco        PASS      1 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.87
   signoff-flat-timing-eco    PASS     33 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions
   === Sign-off took 5312 s

The frozen chip's run is ``SIGNOFF OPEN`` on one item, ``routing`` ``top_layer``, which
``signoff/pending`` lists as a fault of the command: it counts the chip's 55 signal ports, its
bond pads on TopMetal2, as signal nets above Metal5. The project's
``scripts/check_signal_layers.py`` stands in and passed on both chips (every signal wire on Metal1
to Metal5). ``make signoff`` counts an OPEN verdict as a failed step.

The ECO chip's run failed two more checks.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 1 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 3 items passed, 0 s
           error instance_difference_pct: this run measured no figure cells_added

The late change lies inside the core, and the ECO chip's DEF is the frozen chip's, byte for byte,
so the frozen check had nothing to compare and gave no figure to the goal. Commit ``1864a2f`` takes
the ``[frozen]`` table and the goal out of ``signoff/fsc_chip_eco.toml``, and adds
``scripts/check_unchanged.py``, which holds the ECO chip's die, 59 pins and 3,536 placed cells to
the frozen chip (step ``signoff-chip-eco-unchanged``). The core's ECO configuration, where the
change lies, keeps its frozen table and its instance-difference goal. On the same build, the ECO
chip's whole run was then repeated alone with ``--record`` (``SIGNOFF OPEN``, above), and the new
step passed.

.. code-block:: text

   check_unchanged: ok   die DIEAREA ( 0 0 ) ( 4145000 1658000 ) ;
   check_unchanged: ok   59 pins, same shapes and places
   check_unchanged: ok   3536 cells, same masters and places
   check_unchanged: PASS, die, pins and placement as frozen

Release runs
------------

``signoff run --release`` ran on the same build, each into a folder of its own, after the
``--record`` runs had written ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fsc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fsc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip_eco (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

A release allows no open item, so both chips fail on the routing row alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup slack, slow corner, core
     - +0.384 ns
     - +0.385 ns
   * - hold slack, fast corner, core
     - +0.037 ns
     - +0.038 ns
   * - setup and hold slack, chip on the core's views
     - +0.488 ns, +0.285 ns
     - +0.488 ns, +0.285 ns
   * - flat timing, func
     - setup +0.340 ns, hold +0.037 ns
     - setup +0.340 ns, hold +0.038 ns
   * - flat timing, shift
     - setup +17.692 ns, hold +0.037 ns
     - setup +17.692 ns, hold +0.038 ns
   * - cells, synthesized and placed
     - 60,507 and 70,031
     - 60,426 and 70,061
   * - instance difference
     - -
     - 0.043% (30 added)
   * - IR drop, core and chip, VDD
     - 0.044% and 0.850%, 0.894% in all
     - 0.044% and 0.850%, 0.894% in all
   * - IR drop, core and chip, VSS
     - 0.038% and 1.111%, 1.149% in all
     - 0.038% and 1.111%, 1.150% in all
   * - current density, worst share of the limit
     - core 0.157, chip 0.877
     - core 0.157, chip 0.878
   * - power, core and chip
     - 118.2 mW and 126.3 mW
     - 118.3 mW and 126.3 mW
   * - mutants, all and control
     - core 96.7% and 100%, chip 90% and 100%
     - core 96.7% and 100%
   * - coverage, lines and branches
     - 100% and 99.9%
     - 100% and 99.9%
   * - DRC and LVS
     - clean at both levels
     - clean at both levels

The chip's IR drop counts the core with the 118 mW of the core's own run, so it is higher than
the 0.42% that the first chip run gave with the core at no power. The thinnest current-density
margin is a single TopVia2 cut at a west supply pad's joint, 8.8 mA at 0.877 of the kit's limit.
The thinnest hold margin, 37 ps at the fast corner on ``u_parser.rec_wr_data[47]`` into the
level memory ``u_level_ram1``, rests on the kit's fast SRAM view at -55 C, so it is an estimate.
