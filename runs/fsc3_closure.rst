Three-lane derivative, closure of the first pass
================================================

The first pass of the derivative (``runs/fsc3_first_pass.rst``) left five misses: three DRC rules of
the core, the flat timing of one scan input, and one TopVia2 cut at the chip. This record gives the
cause and the fix of each, the timing ECO stage that the rebuilt core then needed, and the figures of
the ``make signoff-fsc3`` run on commit ``c3123b7`` that judged the result. The RTL is the frozen
``8e3face``.

N-well spacing under the north macros (NW.b1)
---------------------------------------------

The core's run on ``6a20eea`` marked three places at y = 911.37 to 912.94 um, one under each of
``u_image_ram0``, ``u_image_ram1`` and ``u_level_ram1``. Those macros stand 2.18 um above the last
full row, which is unflipped, so its N-well is on top and reaches 0.39 um past the row. The macros'
own N-well reaches 0.23 um below their lower edge. The wells stood 1.57 um apart against 1.8 um.

``flow/fsc3/rows.tcl`` now cuts the rows 2.5 um clear of a macro's ends, as well as 4 um clear of
its sides. A first try at 2.0 um cut nothing, since the gap is 2.18 um. Release 1.0 keeps its own
``flow/core/rows.tcl``.

Density of Activ and Metal2 (AFil.g, M2.j)
------------------------------------------

Filled as release 1.0's core is, the derivative's came out at 34.99% Activ and 34.13% Metal2 against
the kit's 35%. Its cells cover less of the core, and the core's fill placed no Activ. Of the area at
least 0.42 um from any Metal2 wire, 51.7% of the core, the fill covered 21.3%. Its 4.5 um grid missed
most openings, and its 0.5 um spacing and three shape sizes left the rest.

``flow/core/fill.py`` has two new options, which the derivative sets (``FSC3_FILL_ARGS``).
``--activ`` places Activ squares and strips of 1 to 4.5 um where no cell or macro stands, clear of
GatPoly, contacts, N-well, TRANS, pSD and PWell:block by the kit's AFil rules. ``--dense Metal2``
fills Metal2 with squares of 4, 2 and 1 um and strips of 1 x 4 and 1 x 1.6 um, 0.43 um apart, and
drops a shape that ends up closer than that to another where a fill polygon splits at a narrow neck.
Without the options the output equals release 1.0's record for record.

.. list-table:: Global density of the core, kit's density deck
   :header-rows: 1

   * - Layout and fill
     - Activ
     - Metal2
   * - first pass, release 1.0's fill (sign-off run on ``6a20eea``)
     - 34.99%
     - 34.13%
   * - first pass, ``--activ --dense Metal2`` (deck run by hand)
     - 35.81%
     - 39.89%
   * - rebuilt core, ``--activ --dense Metal2`` (deck run by hand, before the ECO)
     - 35.99%
     - 39.48%
   * - final core, sign-off run of this record
     - 36.01%
     - 39.40%

Three clips of 400 x 400 um of the filled layout were checked with the kit's main deck and its
maximal deck with the filler rules. Neither found an AFil, GFil or M2Fil marker.

Flat timing of the scan inputs
------------------------------

Flat timing of the first pass missed setup by 0.708 ns at the slow corner, from ``host_data[0]`` to
the scan input of chain 0's first flop (``u_image_fetch.fill0[7]``). The chip bounds that path at
7.5 ns from ``host_clk``, as the core bounds its other crossings, although ``scan_en`` holds it idle
in functional mode.

.. code-block:: text

   4.000    4.000 v input external delay
   0.946    5.193 v u_pad_host_data_0/p2c (sg13g2_IOPadIn)
   0.988    6.181 v load_slew1/X (sg13g2_buf_1)
   1.147    7.328 v u_core/hold27640/X (sg13g2_dlygate4sd3_1)
   ...
            7.845   data arrival time, required 7.138, slack -0.708

The delay cell came from the core's shift-mode hold repair (``flow/fsc3/repair_shift.sdc``), which
took every tester input to reach the core 1.85 ns after ``clk``. ``host_data[3:0]`` cross the chip
on long wires with a repeater each, and flat timing of the first pass put their arrival 2.86 to
3.27 ns after ``clk`` at the slow corner, so the chip had up to 2.18 ns of shift-mode hold on them.
The repair now takes those four at 2.6 ns and adds no delay to them.

.. list-table:: Functional setup from the scan inputs to the chains' first flops, slow corner, flat
   :header-rows: 1

   * - Input
     - First pass
     - This record
   * - ``host_data[0]``
     - -0.708 ns
     - +0.044 ns
   * - ``host_data[1]``
     - -0.050 ns
     - +0.286 ns
   * - ``host_data[3]``
     - -0.360 ns
     - +0.133 ns

Current density at the west supply pad
--------------------------------------

One TopVia2 cut of the west VSS pad's joint carried 1.226 of its limit. ``flow/chip/pad_joints.tcl``
looked up the straps crossing the ring after drawing each joint, so each joint's own TopMetal2 counted
as a strap and no east or west joint got cuts to the ring. The whole 50.3 mA of that pad then left
through the one joint that overlaps a VSS strap. The derivative's core draws 133 mW against 118 mW,
and close to nine tenths of its current enters through the east and west pads.

The derivative's chip sets ``CHIP_JOINT_RING_VIAS=1``, which looks the straps up first, and
``CHIP_JOINT_VIA_PITCH=2.0`` (TopVia2 cuts of 0.9 um, 1.06 um apart). On the chip around the first
pass's core the worst cut fell to 0.424 of its limit and the chip's VSS drop from 1.383% to 1.286%.
Release 1.0 keeps 2.5 um and no ring cuts, and its floorplan databases are unchanged byte for byte.

Timing ECO
----------

The core rebuilt with the new rows and shift-mode arrival ended its detailed route at +0.010 ns of
setup at the slow corner, against +0.241 ns in the first pass and +0.464 ns at its own global route.
A repair buffer of the global-route stage stood 650 um east of both its driver and its loads on a
path from ``gen_lane[0].u_lane.backdrop_color[5]`` into lane 0's distance registers, and the
detailed route put the path 0.45 ns below its estimate. A setup margin of 0.1 ns in the clock tree's
repair changed nothing, because the path had more than that at that stage.

``make fsc3-core-eco`` repairs the routed database on each corner's extraction (``flow/core/eco.tcl``),
routes again only the touched nets, and fills and writes the views. With the 2.5 um row cut the
routed core was at -0.011 ns. The ECO resized 4 cells for setup and added 969 hold buffers, which
bring every endpoint to the 0.1 ns hold margin (plus 0.1 ns at the SRAM inputs) that the detailed
route had eaten into. It routed 1,676 nets again with no router marker.

.. list-table:: Core flow, slow corner setup and fast corner hold (flow figures)
   :header-rows: 1

   * - Run
     - Routed
     - After ECO
     - Cells, utilization
   * - first pass (D3)
     - +0.241, +0.096
     - no ECO
     - 94,825, 55.5%
   * - rows cut 2.0 um, shift-mode arrival (D4)
     - +0.010, +0.067
     - +0.105, +0.114
     - not kept
   * - rows cut 2.5 um (D5)
     - -0.011, +0.087
     - +0.108, +0.139
     - 99,861, 56.4%

Sign-off
--------

``make signoff-fsc3 SIGNOFF_FSC3_THREADS=8 SIGNOFF_FSC3_RUN_THREADS=12`` ran on commit ``c3123b7``
on 21 December from 12:24 to 14:49, with ``build/`` linked to an empty folder. It built the
derivative's core to GDS through the timing ECO (2,272 s) and its chip (1,166 s), then ran the whole
sign-off runs of ``fsc3_core`` (2,781 s) and ``fsc3_chip`` (2,294 s) with ``--record``, 12 threads
each, and the project's own checks. No check was left out with ``--only``.

.. code-block:: text

   SIGNOFF PASS fsc3_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fsc3_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   signoff-fsc3-core-build    PASS   2272 s  Derivative core built to GDS
   signoff-fsc3-chip-build    PASS   1166 s  Derivative chip built to GDS
   signoff-fsc3-core-run      PASS   2781 s  fsc3_core: SIGNOFF PASS
   signoff-fsc3-scan-shift    PASS      5 s  scan-shift: simulator exit 0 after 3 s
   signoff-fsc3-fourstate     PASS      4 s  FOURSTATE PASS: no control output is unknown after reset, ...
   signoff-fsc3-em-core       PASS     97 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.105) ...
   signoff-fsc3-chip-run      FAIL   2294 s  fsc3_chip: SIGNOFF OPEN fsc3_chip (not signed off): 29 passed; open: routing; ...
   signoff-fsc3-die           PASS      1 s  check_die: PASS, die 4380.00 x 1752.00 um, 71 pads, u_core placed
   signoff-fsc3-signal-layers PASS      1 s  SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5
   signoff-fsc3-em-chip       PASS      1 s  em_check: PASS, every segment and via of VDD, VSS within its limit (worst 0.428) ...
   signoff-fsc3-ir-total      PASS      1 s  ir_total: PASS, the drop of both levels is within 3% on VDD, VSS
   signoff-fsc3-flat-timing   PASS     38 s  flat_timing: PASS, no negative setup or hold slack in 4 sessions

The chip is ``SIGNOFF OPEN`` on ``routing`` ``top_layer`` alone, the fault of the sign-off command
that ``signoff/pending`` lists for every chip: it counts the 55 signal ports, which are bond pads on
TopMetal2, as signal nets above Metal5. The check was tried again with ``signoff`` 1.6d in this run
and gave the same result. ``scripts/check_signal_layers.py`` stands in and passed. ``make
signoff-fsc3`` counts the OPEN verdict as a failed step. The chip's DRC ran the kit's main and extra
rules outside the core, and took the core as clean from the core's passing run of the same layout.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - ``fsc3_core``
     - ``fsc3_chip``
   * - setup slack, slow corner, ns
     - +0.024, ``host_data[6]`` to the scan input of ``u_stack_fetch.level_data[3][29]`` (7.5 ns
       bound); +0.280 between registers
     - +0.373
   * - hold slack, ns
     - +0.109
     - +0.335
   * - flat timing across both levels, ns
     - func: slow setup +0.044, fast hold +0.134 (slow hold +0.410, fast setup +2.083); shift: slow
       setup +17.151, hold +0.109 (fast) and +0.184 (slow)
     -
   * - cells
     - 82,002 synthesized as the command counts them (82,217 at the first synthesis), 99,861 placed
     - 55 signal pads' cells outside the core
   * - global density, Activ and Metal2
     - 36.01%, 39.40% (at least 35%)
     -
   * - static IR drop, typical corner
     - VDD 0.039%, VSS 0.029%
     - VDD 0.896%, VSS 1.159%; both levels added 0.934% and 1.188% (at most 3%)
   * - current density, worst share of the kit's limit
     - 0.105
     - 0.428
   * - power, workload, typical corner
     - 134.1 mW
     - 143.7 mW
   * - workload
     - 56.176 Mpx/s core side
     - 56.176 Mpx/s core side, 50.000 at the engine
   * - mutants by the design's own bench
     - 28 of 30 (survivors 8 and 12)
     - 28 of 30; 29 of 30 with the test-mode extra bench (survivor 8)

The worst setup path of the core is a scan input's functional bound: ``scan_en`` holds it idle in
functional mode, and the core's port budget leaves 7.5 ns from ``host_clk``. Between registers the
worst path has +0.280 ns. The flat figures come from ``scripts/flat_timing.py`` on the two runs'
netlists and parasitics; the three scan inputs in the table above were read from the same session
with one path a port.

Release 1.0 unchanged
---------------------

``make chip-gds`` and then ``make chip-eco-gds``, with ``CORE_THREADS=4 CHIP_THREADS=4``, ran in two
fresh clones side by side, one at ``8b37827``, before this record's flow changes, and one at
``f509678``, after them (3,451 and 3,456 s). The frozen core's and the late-change core's final
DEFs and the slow and fast Liberty views of the frozen core, and both chips' final DEFs, came out
byte for byte equal. Their GDS files differ only in the dates of the library and structure headers;
with those blanked, every record is equal.

Not run or still open
---------------------

* ``fsc3_chip:routing:top_layer``, the sign-off command's fault described above, is the only
  pending row of the derivative.
* Flat timing's thinnest margin is +0.044 ns, from ``host_data[0]`` to the scan input of chain 0's
  first flop in functional mode, through the chip's slew repeater ``load_slew1`` (``sg13g2_buf_1``).
  A stronger repeater there was not tried.
* Metal3 to Metal5 are filled by release 1.0's passes, which can leave two fill shapes under the
  kit's 0.42 um fill spacing where a fill polygon splits at a narrow neck (M3Fil.b to M5Fil.b, rules
  of the kit's maximal deck, which the sign-off command does not run). Only Metal2's dense pass
  drops such shapes. The maximal deck was run on the three clips above, not on the whole core.
* The chip's antenna step places no diode beside the core's two north inputs and the pad inputs
  that the core's engine outputs drive. The kit's antenna deck, changed at run time so that no
  driver counts as a diode, ran once by hand on this run's chip GDS (61 minutes on one core) and
  marked nothing; it was not seen to fail on a bad input, and ``make signoff`` does not run it.
* Mutant survivors of the derivative's bench: at the core, the engine clock mux's select at the
  hard-reset bypass (timing only) and entry 250 of the clip reciprocal table (never read, since the
  index stays at or below 227); at the chip, the image memory's read enable stuck at its pending
  read.
