Port repairs, clock gates and the sign-off of releases 1.2 and 2.1
==================================================================

Releases 1.2 and 2.1 are releases 1.1 and 2.0 with three defects at the ports mended, clock gates
in the RTL, and scan shift judged on each core's final netlist. Both were laid out again from the
RTL. A first recorded run on commit ``87d991a`` failed every chip and the derivative's core; its
failures were mended (see "Closure after the first run"), and every level was laid out again and
judged by whole sign-off runs with ``make signoff-recorded`` on commit ``31c12b5``.

Defects and their tests
-----------------------

``tests/fsc_port_tb.sv`` is an extra bench of all six configurations, with one run per case. The
failing lines below came from the bench on release 1.1's RTL (``fsc_chip``, seed 1), and the
passing lines from the coverage run of ``fsc_chip`` on the mended RTL of commit ``87d991a``;
on ``31c12b5`` they passed in the coverage check of every configuration but ``fsc3_chip``, whose
check stops at its two failing edge runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Defect
     - Before the repair
     - After
   * - ``band_handover``
     - The next band starts while the previous band's edge walk still runs. The output unit
       cleared ``band_busy`` at the last committed line, and up to three edges of the old walk
       acted on the new band's first line.
     - ``band 1 line 0: got x 0-29 stack 135``, 32 errors
     - ``band 1 line 0: x 0-29 stack 0 as expected``
   * - ``band_walk``
     - Same cause. Edges that the old walk had not reached never got their x + dx, so the second
       band came out one line behind.
     - ``band 1 line 0: got x 0-29 stack 511``, 35 errors
     - ``band 1 line 0: x 0-8 stack 499, x 9-29 stack 511`` (each line as expected)
   * - ``ready_after_reset``, ``ready_after_host_reset``
     - The receiver took beats on edges at which ``host_ready`` still showed the hold, so the
       host FIFO got a doubled header word.
     - ``band 0 line 0: got x 0-63 no stack's colour``, 132 errors
     - ``128 pixels, 2 lines checked, 0 pixels differ from the model``
   * - ``line_start``
     - Two lanes started a long line at 255 committed words, which the core never reaches while
       groups are in flight, so the engine waited about 30 ``eng_clk`` edges at each line start.
     - ``4000 pixels at 31.903 Mpx/s (bar 33.3), 279 edges waited between lines, at most 31``
     - ``4000 pixels at 33.339 Mpx/s (bar 33.3), 9 edges waited between lines, at most 1``

With three lanes ``line_start`` passed before and after (50.000 Mpx/s, no wait), and the band and
receiver runs failed and passed as with two lanes. The repairs are:

* The edge decoder reports its walk busy while the walk or any of its issue, data and calc stages
  holds an edge, and the output unit completes a band only when its last line is committed and
  the walk is empty. ``BAND_START``, ``BAND_END``, ``STATUS.band_busy`` and ``band_count`` all
  follow that. No other unit keeps state from one band that the next band's start does not reset.
* The host receiver keeps the hold value that ``host_ready`` shows and takes a beat only when that
  value shows no hold, after ``rst_n`` and after every soft reset.
* Both lane counts start a long line at 200 committed words (``START_LEVEL`` of ``fsc_output``).
  The specification's "Line start" derives it from the group latency for each lane count.

Clock gates
-----------

Twenty-three ``sg13g2_slgcp_1`` gates behind ``fsc_clock_gate``, with the test enable on
``scan_en``, clock the register groups of the stack fetch, image fetch and ring that hold between
loads: 854 of the two-lane core's 7,609 flip-flops and 854 of the three-lane core's 9,188. The
specification's "Scan and clock gating" lists them. The core's soft reset stays on the free clock
(see "Closure after the first run"). The lanes load every register on every edge
and have no gate. Synthesis kept every gate, the scan swap left them alone, and the chains are as
before.

The gates took the gated groups' hold multiplexers out, and the frozen core's cells then gave
Activ under the kit's 35% minimum. The first recorded run of ``fsc_core`` failed ``drc`` on
``AFil.g``, and the two-lane core's fill now adds Activ beside the macros, as the derivative's
does.

Workload power at the typical corner (sign-off ``power`` check):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.1 / 2.0, no gate (``runs/release11_signoff.rst``)
     - Release 1.2 / 2.1, gated (this run)
   * - ``fsc_core``
     - 118.2 mW
     - 95.7 mW
   * - ``fsc_core_eco``
     - 118.2 mW
     - 95.7 mW
   * - ``fsc3_core``
     - 134.1 mW
     - 130.5 mW
   * - ``fsc_chip``
     - 126.3 mW
     - 103.8 mW
   * - ``fsc3_chip``
     - 143.7 mW
     - 140.1 mW

The difference also holds the port repairs, which change a few registers only. The three-lane
core saves 3.6 mW only, with the same gates. Why it saves so much less was not analysed.

Closure after the first run
---------------------------

The first recorded run, on commit ``87d991a``, signed off the two two-lane cores only:

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL fsc_chip (not signed off): 26 passed; failed: gatesim, drc, slack; open: routing; ...
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL fsc_chip_eco (not signed off): 26 passed; failed: gatesim, drc, slack; open: routing; ...
   SIGNOFF FAIL fsc3_core (not signed off): 27 passed; failed: slack, electrical; ...
   SIGNOFF FAIL fsc3_chip (not signed off): 24 passed; failed: gatesim, slack, levels; open: coverage, mutants, routing; ...

Each failure, its cause and what changed:

.. list-table::
   :header-rows: 1

   * - Failure on ``87d991a``
     - Cause
     - Change
   * - every chip's ``gatesim``: ``host_ready`` low for 2,000 ns after the power-up resume, from
       some random start states (seeds 3 and 7 of ``fsc_chip``'s synthesized netlist)
     - The core's soft reset sat behind the core fields' clock gate. A simulation that starts
       with the reset already low gives a gated register no clock edge, so the soft reset kept
       its random start value and held the core in reset, and the parser never saw the resume.
     - The soft reset loads on the free clock with the same enable (``a014aa2``). In trials, 60
       power-up seeds of ``fsc_chip`` had no failure.
   * - ``fsc_chip``, ``fsc_chip_eco``: shift-mode hold at the slow corner, -0.131 ns from
       ``rst_n`` into the core (-0.288 ns flat)
     - In shift mode ``rst_n`` reaches the reset synchronizers' reset pins directly, and their
       removal check follows the whole clock tree, clock gates included. The core's shift view
       asked 1.67 ns of hold after the clock at its pin; the chip delivers about 1.5 ns.
     - The two-lane core's flow repairs shift-mode hold once more after the functional repair,
       with ``rst_n`` arriving 1.3 ns after the clock (``flow/core/repair_shift.sdc``,
       ``93a0f83``): 9 hold buffers and 13 resized cells.
   * - ``fsc_chip``, ``fsc_chip_eco``: two ``M5.e`` markers 1.9 um inside the core's south edge
     - The core's abstract leaves a band up to 3 um wide free of Metal5 along its edges. A chip
       wire in it stood under 0.24 um from a 2 um Metal5 stripe over an SRAM.
     - The chip's global route blocks Metal5 over the whole core (``flow/chip/global_route.tcl``,
       ``02939c5``). The core's pins are on Metal3 and Metal4.
   * - ``fsc3_core``: setup -0.023 ns from ``host_data[6]`` to a chain's first flop, and a
       0.768 ns slew at ``u_image_ram0`` ``A_DIN[31]``
     - Not traced to one cause. Both lay on the first layout of the gated derivative; the new
       layout has neither (setup +0.183 ns, every slew within its limit).
     - None of its own. The new layout follows the soft-reset change, which changed synthesis.
   * - ``fsc3_chip``: setup -1.261 ns on the bound from ``rst_n`` into the core
     - Not traced. The new core's functional view asks about 0.8 ns of setup at ``rst_n``, and
       the new chip meets the bound with the rest (setup +0.761 ns).
     - None of its own.

The new layout of the derivative left no hold delay on ``host_data[1]``, and the timing ECO, which
expected one, stopped there. It now shrinks the delays it finds on each named input and goes on
when an input has none (``31c12b5``).

Timing ECO of release 2.1
-------------------------

The derivative's core is the result of a timing ECO on its routed database. The gated tree is
deeper, and on the first layout the ECO's single round ended at -0.316 ns in the flow's final
report, on the functional bounds from ``host_data`` to the chains' first flops and on two
output-unit paths whose final routes added load that the repair had not seen. The routed core
held over 1 ns of hold on ``host_data[1:0]`` behind a four-stage delay each. The ECO therefore
resizes the delays on those inputs to one stage (``CORE_ECO_INPUT_DELAYS`` in
``flow/fsc3/config.mk``) and repairs in two rounds, the second on the first round's routes.

On this layout it resized the delay on ``host_data[0]`` and found none on ``host_data[1]``. The
flow's reports:

.. list-table::
   :header-rows: 1

   * - Flow report, ``fsc3_core``
     - Setup, slow
     - Hold, fast
     - Shift hold, fast
   * - routed, before the ECO
     - +0.074 ns
     - +0.022 ns
     -
   * - after the second round
     - +0.167 ns
     - +0.111 ns
     -
   * - final
     - +0.166 ns
     - +0.118 ns
     - +0.107 ns

Scan shift
----------

``make signoff`` shifts every chain of each core's final database, after the clock tree, the
repairs and the ECOs: the frozen core, the late-change core (step ``signoff-scan-shift-eco``)
and release 2.1's ECO result. CI still shifts the placed database. All three passed in this run:

.. code-block:: text

   scan lengths: netlist holds 7609 scan flops and 3 lockup latches, the report lists 7609 and 3
   SCAN SHIFT PASS: all 8 chains shifted their pattern through in exactly their length   (frozen core)
   scan lengths: netlist holds 7609 scan flops and 3 lockup latches, the report lists 7609 and 3
   SCAN SHIFT PASS: all 8 chains shifted their pattern through in exactly their length   (late change)
   scan lengths: netlist holds 9202 scan flops and 3 lockup latches, the report lists 9202 and 3
   SCAN SHIFT PASS: all 8 chains shifted their pattern through in exactly their length   (release 2.1)

The two-lane chains hold 952 and 951 flops, the three-lane chains 1,151 and 1,150, and chain 7
of each has the three lockup latches.

Verdicts
--------

``make signoff-recorded SIGNOFF_SCHEDULE=one-core SIGNOFF_FSC3_ALONE=1`` ran on commit ``31c12b5``
from 23:29 to 01:24 (6,910 s) UTC on 2026-12-22/23 in the working build, with ``../shared`` present. Every
layout had been built by the same commit's flow on 6 threads, partly in the run itself. Recorded
runs:

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN fsc_chip_eco (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc3_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 27 passed; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

Every chip is open only on pending rows: the ``routing`` ``top_layer`` row, a fault of the sign-off
command that counts the bond pads on TopMetal2 as signal wires above Metal5
(``scripts/check_signal_layers.py`` finds every signal wire on Metal1 to Metal5), and for
``fsc3_chip`` the ``coverage`` and ``mutants`` rows of the two failing edge runs of
``tests/fsc3_edge_tb.sv`` (``runs/fsc3_edge_conditions.rst``). The ``routing`` check alone
(``signoff run signoff/fsc_chip.toml --only routing``, sign-off command 1.6d) was run again on
2026-12-23 at 04:07 UTC and gave the same ``top_layer`` failure, 55 nets above Metal5, all of them
chip ports on their bond pads.

Sign-off timing figures (ns; setup at the slow corner, hold the worst of every mode and corner):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Worst hold at
   * - ``fsc_core``
     - +0.364
     - +0.045
     - func and shift, fast
   * - ``fsc_core_eco``
     - +0.364
     - +0.045
     - func and shift, fast
   * - ``fsc_chip``
     - +0.131
     - +0.571
     - shift, slow
   * - ``fsc_chip_eco``
     - +0.131
     - +0.571
     - shift, slow
   * - ``fsc3_core``
     - +0.183
     - +0.098
     - shift, fast
   * - ``fsc3_chip``
     - +0.761
     - +0.066
     - shift, slow

Own checks, all passed: scan shift x3, four-state x2, core equivalence, die x3, signal layers x3,
ECO chip unchanged, filler rules on all six layouts, IR drop of both levels, current density and
flat timing:

.. list-table::
   :header-rows: 1

   * - Flat timing (ns)
     - func setup / hold
     - shift setup / hold
   * - release 1.2, frozen
     - +0.364 / +0.045
     - +17.835 / +0.045
   * - release 1.2, late change
     - +0.364 / +0.045
     - +17.835 / +0.045
   * - release 2.1
     - +0.172 / +0.120
     - +16.469 / +0.018

IR drop of both levels: release 1.2 VDD 0.673%, VSS 0.862%; release 2.1 VDD 1.022%, VSS 1.280%
(at most 3%). Current density, worst fraction of the kit's limit: 0.121 in the two-lane core,
0.344 at its chip, 0.136 in the three-lane core, 0.416 at its chip.

Release runs
------------

Release runs (``signoff run --release``, which compares each run's figures with the record and
allows nothing open), started by the step targets of ``signoff.mk`` on the same build after the
recorded runs:

.. code-block:: text

   SIGNOFF PASS fsc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fsc3_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsc_chip (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL fsc_chip_eco (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL fsc3_chip (not signed off): 28 passed; failed: coverage, mutants, routing; not applicable: frozen, rebuilt, faults

``fsc_chip`` and ``fsc_chip_eco`` fail ``routing`` on their pending ``top_layer`` row, which a
release run does not allow, and ``mutants``, each with the same survivors: the bench caught 25 of
30 mutants (83.3%, at least 85%), where the recorded runs caught 26 of 30. The extra survivor
inverts ``clk`` at the host clock mux's input (``rtl/fsc_clock_mux.v`` line 11), which the
recorded runs' bench caught. The other survivors are the recorded runs'. No new test was written
for them. The design's own bench is a locked file, so only its plusargs can change. Its mutant
build from the ``fsc_chip`` release run was run again with other seeds on 2026-12-23 (04:13 to
04:16 UTC): mutants 28, 9 and 7 under each of the eleven other runs with seeds 1 to 12, and mutant
28 under ``operators`` with seeds 1 to 150. Every one of those 546 runs passed, so no seed of the
locked bench catches them.

The release run of ``fsc3_chip`` ran later, on 2026-12-23 from 04:14 to 05:00 UTC, on the same
build and with the same step target (``make -f signoff.mk signoff-fsc3-chip-release``, 4 threads),
from commit ``a471fe9``, which changes only documents after ``31c12b5``. It fails ``routing`` on the
same pending ``top_layer`` row. Its ``coverage`` and ``mutants`` meet their bars on the design's own
bench, and each fails only on its pending row, because a release run leaves out the extra bench
whose two edge runs the rows stand for:

.. code-block:: text

   coverage lines pass 100 % (at least 90), 1591 of 1591 covered
   coverage branches pass 99.864 % (at least 90), 732 of 733 covered
   coverage pending/run fail nothing fails under the pending row fsc3_chip:coverage:run: remove the row
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   mutants pending/run fail nothing fails under the pending row fsc3_chip:mutants:run: remove the row

The recorded runs need both rows, since there the edge bench counts. Setup (+0.761 ns), hold
(+0.066 ns) and the bench figure (56.176 Mpx/s) equal the recorded run's.

Maximal deck
------------

The sign-off command runs the kit's main and extra rules. The kit's maximal deck, with its filler rules, ran
over every core's whole filled GDS in overlapping tiles with ``scripts/drc_tiles.py``, as
``runs/fsc3_fill_spacing.rst`` describes, on 2026-12-23 with one thread per tile. Each GDS is the
one that the recorded run read (same SHA-256 as in its ``report.json``):

.. code-block:: text

   python3 scripts/drc_tiles.py GDS fsc_core --out build/maxdrc/NAME --jobs JOBS --threads 1 \
     --define fillerRules=true --zero 'M[1-5]Fil\.b'

.. list-table::
   :header-rows: 1

   * - Core
     - GDS under ``build/``
     - Tiles
     - Processes
     - Run (UTC)
     - Result
   * - release 2.1
     - ``fsc3_core/results/ihp-sg13g2/fsc_core/eco/6_final.gds``
     - 175
     - 4
     - 04:14 to 06:12
     - 0 markers in 272 rules
   * - release 1.2, frozen
     - ``core/results/ihp-sg13g2/fsc_core/base/6_final.gds``
     - 161
     - 5
     - 05:32 to 07:09
     - 0 markers in 272 rules
   * - release 1.2, late change
     - ``core/results/ihp-sg13g2/fsc_core/late_eco/6_final.gds``
     - 161
     - 4
     - 06:13 to 08:08
     - 0 markers in 272 rules

.. code-block:: text

   drc_tiles: 0 markers in 272 rules, 175 of 175 tiles finished, 7028 s, counts in .../fsc3_core/summary.csv
   drc_tiles: PASS
   drc_tiles: 0 markers in 272 rules, 161 of 161 tiles finished, 5804 s, counts in .../fsc_core/summary.csv
   drc_tiles: PASS
   drc_tiles: 0 markers in 272 rules, 161 of 161 tiles finished, 6881 s, counts in .../fsc_core_eco/summary.csv
   drc_tiles: PASS

The chips were not run through the maximal deck.

Not run
-------

* ``make signoff`` from a fresh clone. The runs above read a working build whose layouts were
  built by the same commit's flow.

Chips laid out again
--------------------

The chips of this record break the kit's TM2Fil.c and TM2.bR, which the sign-off command does not
show. Commit ``a12a000`` lays them out again, and ``runs/kit_decks.rst`` records the fix, the kit's
decks over each chip and the recorded runs of all six configurations on the new chips.
