Port repairs, clock gates and the sign-off of releases 1.2 and 2.1
=================================================================

Releases 1.2 and 2.1 are releases 1.1 and 2.0 with three defects at the ports mended, clock gates
in the RTL, and scan shift judged on each core's final netlist. Both were laid out again from the
RTL and judged by whole sign-off runs with ``make signoff-recorded`` on commit ``87d991a``.

Defects and their tests
-----------------------

``tests/fsc_port_tb.sv`` is an extra bench of all six configurations, with one run per case. The
failing lines below came from the bench on release 1.1's RTL (``fsc_chip``, seed 1), and the
passing lines from the coverage run of ``fsc_chip`` on the mended RTL.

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
loads: 855 of the two-lane core's 7,609 flip-flops and 855 of the three-lane core's 9,188. The
specification's "Scan and clock gating" lists them. The lanes load every register on every edge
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
     - 93.8 mW
   * - ``fsc_core_eco``
     - 118.2 mW
     - 93.8 mW
   * - ``fsc3_core``
     - 134.1 mW
     - 132.9 mW
   * - ``fsc_chip``
     - 126.3 mW
     - 101.9 mW
   * - ``fsc3_chip``
     - 143.7 mW
     - 142.5 mW

The difference also holds the port repairs, which change a few registers only. The three-lane
core saves 1.2 mW only, with the same gates. Why it saves so much less was not analysed.

Timing ECO of release 2.1
-------------------------

The gated tree is deeper, and the three-lane core's timing ECO first ended at -0.316 ns in the
flow's final report (seven endpoints). Five were the functional bounds from ``host_data`` to the
chains' first flops, and two output-unit register paths whose final routes added load that the
repair had not seen (``select_address[5]``, -0.134 ns, behind an ``sg13g2_xor2_1`` driving 0.141 pF).
The routed core held over 1 ns of hold on ``host_data[1:0]`` in every mode and corner, with the
chip's shift-mode arrivals too, behind a four-stage delay each. The ECO now resizes those two
delays to one stage (``CORE_ECO_INPUT_DELAYS`` in ``flow/fsc3/config.mk``) and repairs in two
rounds, the second on the first round's routes.

.. list-table::
   :header-rows: 1

   * - Flow report, ``fsc3_core`` after the ECO
     - Setup, slow
     - Hold, fast
     - Shift hold, fast
   * - one round, no resize
     - -0.316 ns (7 endpoints)
     - +0.136 ns
     - +0.087 ns
   * - resize and two rounds
     - +0.063 ns
     - +0.137 ns
     - +0.085 ns

Scan shift
----------

``make signoff`` now shifts every chain of each core's final database, after the clock tree, the
repairs and the ECOs: the frozen core, the late-change core (new step ``signoff-scan-shift-eco``)
and release 2.1's ECO result. CI still shifts the placed database. All three passed in this run:

.. code-block:: text

   scan lengths: netlist holds 7609 scan flops and 3 lockup latches, the report lists 7609 and 3
   SCAN SHIFT PASS: all 8 chains shifted their pattern through in exactly their length   (frozen core)
   SCAN SHIFT PASS: all 8 chains shifted their pattern through in exactly their length   (late change)
   scan lengths: netlist holds 9202 scan flops and 3 lockup latches, the report lists 9202 and 3
   SCAN SHIFT PASS: all 8 chains shifted their pattern through in exactly their length   (release 2.1)

Verdicts
--------

``make signoff-recorded SIGNOFF_SCHEDULE=one-core SIGNOFF_FSC3_ALONE=1`` ran on commit ``87d991a``
from 20:27 to 21:46 UTC (4,749 s) in the working build, with ``../shared`` present. The cores had
been laid out by the flow on 6 threads just before. Recorded runs:

.. code-block:: text

   SIGNOFF PASS fsc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL fsc_chip (not signed off): 26 passed; failed: gatesim, drc, slack; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fsc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL fsc_chip_eco (not signed off): 26 passed; failed: gatesim, drc, slack; open: routing; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL fsc3_core (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL fsc3_chip (not signed off): 24 passed; failed: gatesim, slack, levels; open: coverage, mutants, routing; not applicable: frozen, rebuilt, faults, record

The failing items:

.. code-block:: text

   fsc3_core  slack       setup/func/slow_1p08V_125C: -0.023393 ns, host_data[6] to gen_lane[2].u_lane.l3_sum[20]$_DFF_P_/SCD
   fsc3_core  electrical  slew/func/slow_1p08V_125C: u_image_fetch.u_image_ram0.u_macro/A_DIN[31] 0.7681 ns (at most 0.5952)
   fsc_chip   slack       hold/shift/slow_1p08V_125C_shift: -0.1311 ns, rst_n to u_core/rst_n
   fsc_chip   drc         rule/M5.e: 2 markers at (1373.51, 361.83) and (1374.24, 361.83) in fsc_chip
   fsc_chip   gatesim     synth/test=smoke: fails from seed3: host_ready stayed low for 2000 ns after the power-up resume (every test, both netlists)
   fsc3_chip  slack       setup/func/slow_1p08V_125C: -1.2607 ns, rst_n to u_core/rst_n
   fsc3_chip  gatesim     as fsc_chip
   fsc3_chip  levels      fsc3_core fails

``fsc_chip_eco`` fails as ``fsc_chip`` does (hold -0.1321 ns). Own checks: scan shift x3,
four-state x2, core equivalence, die x3, signal layers x3, ECO chip unchanged, filler rules on all
six layouts, IR drop of both levels and current density passed. Flat timing failed in every
configuration:

.. list-table::
   :header-rows: 1

   * - Flat timing (ns)
     - func setup / hold
     - shift setup / hold
   * - release 1.2, frozen
     - +0.168 / +0.035
     - +17.969 / -0.288
   * - release 1.2, late change
     - +0.168 / +0.036
     - +17.969 / -0.290
   * - release 2.1
     - -0.731 / +0.129
     - +15.335 / -0.010

The gate-level failure depends on the random start state: on ``fsc_chip``'s synthesized netlist
seeds 3 and 7 fail and seeds 4, 5, 6 and 8 pass, while the chip's RTL bench passes seeds 1 to 3
with the same options and the core's own gate-level runs pass. Its cause was not found in this
session. The two-lane chips' shift-mode hold and the derivative chip's reset bound sit at the core's
``rst_n`` input, whose requirements follow the core's clock tree, and neither core's flow repairs
them at the chip's arrivals. They were not analysed further. The derivative's ``host_clk`` tree reaches its flops 1.26 ns after the
port on average, against 0.65 ns in the two-lane core, which takes the same amount from every
scan-input bound.

A further ECO was tried on release 2.1's core: a third round that repaired hold in shift mode at
the chip's arrivals (``flow/fsc3/repair_shift.sdc``). The flow's report then read functional setup
-1.095 ns, because the functional mode is not timed while the shift mode is loaded, and that
layout was not taken.

Not run
-------

* The release runs (``--release``) of all six configurations.
* ``make signoff`` from a fresh clone. The runs above read a working build whose cores were
  built by the same commits' flow.
* The fill's effect on timing (``make fill-parasitics``) for the new layouts.
* The maximal DRC deck over the new cores.
