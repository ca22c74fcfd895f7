Three-lane derivative, first pass
=================================

The derivative was taken from its first synthesis through placement, clock trees, routing, fill,
GDS and views, and the chip around it through routing, seal ring and fill. Figures are from the
runs named in each section, on the derivative's sources from ``make fsc3-src``.

First synthesis
---------------

``make fsc3-core-size`` on the derivative's RTL (release 1.0's RTL with ``eco/rtl.patch`` and
``fsc3/rtl.patch``):

.. code-block:: text

   standard cell area 1111895 um2 after buffer removal
   flops 9187, scan adds 133351 um2
   logic 1245246 um2, macros 711782 um2
   core area at 52%: 3763517 um2
   core 3654.72 x 1031.94 um, die of the chip 4375 x 1752 um
   utilization at that core 51.9%

The synthesis counted 82,217 cells, 9,187 of them registers (79,894 without buffers: lanes 20,552,
19,736 and 19,736, output unit 8,944, stack fetch 5,058). The plan's figure was about 84,000. The
chip flow's rule rounds the die to 4,380 x 1,752 um.

Placement
---------

Slow corner, 5% OCV, 0.225 ns setup uncertainty, scan flops in place, ideal clocks. The design of that pass had no clock gate.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ns)
     - Lanes 0, 1, 2 (median x, um)
     - Outcome
   * - free
     - +0.114
     - 2,778, 453, 2,981
     - lanes 0 and 2 stacked in the east half, lane 1 in the west; against the plan
   * - lanes fenced for global placement
     - +0.039
     - 571, 1,841, 3,050
     - lane order along the band, as planned
   * - fenced, spare clusters gathered, shift-mode hold repair
     - +0.191
     - 571, 1,829, 3,037
     - the layout that the whole runs judge

The worst paths at placement lie inside the lanes' nonseparable blend stages
(``l2_high_bound``, ``l3_clip_low``). The broadcast paths into the lane input registers have 3.68 ns
of slack or more (lane 0 3.679, lane 1 3.805, lane 2 4.602, from ``u_stack_fetch.lane_op_q`` and
``lane_first_q``), and the lane results reach the output unit's ``select_rgba`` registers with
0.190 ns, so no lane gets another pipeline stage. The stack fetch itself is not held to the middle of
the band: the placer puts its record registers beside the level memories (x about 2,800 to 3,200 um),
its broadcast registers ``lane_src_q`` near x = 1,390 um and its slot logic beside the edge decoder
and the image memories in the west.

Fixes on the way
----------------

* The placer scattered the spare cells over the whole core, since they share no net with the design
  but the scan chains. Each cluster is now set back at its unit's centre after global placement.
* With the spare clusters in place, the global route left one or two gcell edges a track over the
  adjusted capacity, along the macro rows' pin edges and under the output FIFO. Metal3 keeps 0.4 of
  its tracks in reserve instead of 0.5, the output FIFO's pin strip is placed at 50% density, and the
  route gate counts an edge as overflow only where it has no free track left.
* The first whole runs, on an earlier layout, found a synchronizer's first stage ahead of a lockup
  latch (crossings), and at the chip the tester inputs ``rst_n`` and ``host_data[8]`` 0.608 ns and
  0.001 ns short of hold in shift mode at the slow corner, because the derivative's clock tree is
  deeper than the core's port budgets allow for. Chains now keep a first stage off the end of every
  clock's run, and the tester inputs are repaired in shift mode after the functional repair, with
  their arrival as the chip delivers it (16 buffers).
* The chip's antenna step put the diodes of ``eng_clk`` and ``eng_stall`` 1,040 um away, in the
  south gap, because the derivative's die leaves no row between the core and the north pads. That
  made ``u_pad_eng_clk/p2c`` 1.478 ns of slew against 1.2 and 534 fF against 512. A core pin with no
  row within 100 um now gets no diode.

Final core
----------

The flow's own final report (``make fsc3-core-final``):

.. code-block:: text

   Final: 0 antenna violations, 0 router DRC markers.
   6_final func slow: setup WNS 0.241 TNS 0.000 (0 endpoints), hold WNS 0.310
   6_final func fast: setup WNS 1.571 TNS 0.000 (0 endpoints), hold WNS 0.096
   Final: 94825 cells of 1381842 um2, macros 711782 um2, core 3771452 um2, utilization 55.5%
   6_final shift slow: setup WNS 17.775, hold WNS 0.310
   6_final shift fast: setup WNS 19.029, hold WNS 0.096

Whole runs
----------

Both levels were judged in the ``make signoff`` run of ``runs/signoff_run.rst`` on commit
``6a20eea``, with every check and no ``--only``, after release 1.0's part of that run.

.. code-block:: text

   SIGNOFF FAIL fsc3_core (not signed off): 27 passed; failed: drc; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  drc          3 of 6 items passed, 1866 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1827.36, 515.97) in fsc_core
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1827.36, 515.97) in fsc_core
           fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3356.05, 912.15) in fsc_core, (1495.22, 912.15) in fsc_core, (392.77, 912.15) in fsc_core

The core met every other check: setup +0.201 ns at the slow corner, hold +0.087 ns at the fast
corner, LVS, equivalence, crossings, the bench with the workload's 56.18 Mpx/s, gate simulation,
coverage (lines 100%, branches 99.9%), mutants (90% and 100%), power 133.1 mW and IR drop 0.034%.
``scripts/density_regions.py`` on the core's GDS gives the two global densities:

.. code-block:: text

   layer        drawn    fill   total  memories   logic  worst window           at  best window
   Activ        34.98    0.00   34.98     37.98   34.29         33.66  2000,399          35.55
   Metal2       12.84   21.29   34.12     38.71   33.06         31.52   800,-1           35.54

The derivative's placed cells cover less of its core than release 1.0's (44% of the rows against
release 1.0's higher density), and the core's fill adds no Activ, so the global Activ density falls
0.02 points short. Metal2 falls 0.88 points short. The N-well markers lie 1.01 um below the north
macros' lower edge (y = 913.16 um): with the derivative's core height the row under each north macro
is unflipped, so its N-well faces the macro's, where release 1.0's row was flipped. Each of the three
stands in ``signoff/pending`` with its figure. Closure adds Activ fill and a Metal2 pass to the core's
fill and cuts the rows clear of the north macros in y.

The chip's whole run judged the chip on the core's views. Until its DRC, it gave these results:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 137 s
           fail top_layer: 55 nets above Metal5: clk on TopMetal2 at 105.000 783.000 um, ...
   ERROR lvs          24 of 25 items passed, 349 s
           error inside/fsc_core: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Every other check before the DRC passed (25). The routing item is the command's count of the bond
pads, as at release 1.0's chips, and the LVS item follows from the core's open DRC. With the core not
signed off, the chip's DRC with the kit's extra rules looks inside the core, which took release 1.0
up to 74 minutes a deck. The run was stopped at 07:55, after 96 minutes in that DRC, so the chip's DRC is not judged in this pass.

A run with ``--only power,ir,parasitics,slack,corners,electrical`` on the same build
(``/var/cache`` folder ``so_fsc3_chip_own``, not kept) gave the chip's timing and the inputs of the
own checks: setup +0.228 ns, hold +0.176 ns, power 142.7 mW, all six checks passing.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through the eight chains, spare flip-flops included
     - pass, chains of 1,150 and 1,151
   * - four-state after reset, RTL and netlist
     - pass
   * - die and pads
     - pass, 4,380 x 1,752 um, 71 pads, ``u_core`` 0.09 um from the die's centre
   * - signal layers of the chip
     - pass, Metal1 to Metal5
   * - IR drop of both levels
     - pass, VDD 1.167% and VSS 1.414% (core 0.034% and 0.031%, chip 1.133% and 1.383%)
   * - current density in the core
     - pass, worst 0.123 of the limit
   * - current density at the chip
     - fail, one TopVia2 cut at a west supply pad's joint, (309, 1159.5) um, at 1.226 of the limit
   * - flat timing across both levels
     - fail, func slow setup -0.708 ns; func fast +1.881 and +0.087 ns, shift slow +17.043 and +0.071 ns,
       shift fast +18.703 and +0.087 ns (setup and hold)

The flat timing miss is one path, from ``host_data[0]`` to the scan input of chain 0's first flop
(``u_image_fetch.fill0[7]``), which the functional constraints bound to 7.5 ns as a crossing from
``host_clk`` to ``clk``:

.. code-block:: text

   4.000    4.000 v input external delay
   0.946    5.193 v u_pad_host_data_0/p2c (sg13g2_IOPadIn)
   0.988    6.181 v load_slew1/X (sg13g2_buf_1)
   1.147    7.328 v u_core/hold27640/X (sg13g2_dlygate4sd3_1)
   ...
            7.845   data arrival time
            7.138   data required time
           -0.708   slack (VIOLATED)

The delay cell is one of the 16 that the shift-mode hold repair put on the tester inputs, which
release 1.0 does not have. In functional mode ``scan_en`` holds the path idle, but the constraints
still bound it. The chip's own run, which times the core by its views, passes at +0.228 ns; only the
flat session sees the path through the delay cell and the chip's slew buffer together. Closure keeps the repair off the scan chains' heads, which
met hold without it, or bounds the scan input in functional mode with a proof. The current-density
miss is the chip's west supply pads carrying the derivative's larger current (core power 133.1 mW
against release 1.0's 118.2 mW) through one TopVia2 cut of a pad joint; closure adds cuts to the
joints in ``flow/chip/pad_joints.tcl``.
