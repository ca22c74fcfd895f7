Three-lane derivative, floorplan as built
=========================================

The derivative's plan put the stack fetch and the image fetch at the middle of the band, with lane 1
beside them. Only the lanes are fenced, and the placer spread the fetch units along the strips
beside the macro rows instead. This record measures what that costs the broadcast paths of release
2.1: the record word and the image word from their memories to each lane's input registers, and
each lane's result to the output unit's finish queue and on to the output FIFO.

Figures come from the final core layout of release 2.1, laid out on commit ``31c12b5``
(``eco/6_final.def``, the file that the recorded ``fsc3_core`` sign-off run of
``release12_signoff.rst`` read), and from that run's slow-corner parasitics
(``parasitics/slow_1p08V_125C.spef``). Paths are timed with ``sdc/fsc_core_func.sdc`` after the
clock tree, with the slow Liberty views of the cells and SRAMs and 5% OCV. The scripts ran on
2026-12-23 between 04:16 and 04:28 UTC, the last table on the rows file of the commit that adds
this record. In the same session the core's worst
path between registers of ``clk`` comes out at +0.183 ns, from ``u_output.finish_count[1]`` to
``u_output.select_rgba[19]``. The sign-off run's setup report at the slow corner in functional mode
(``timing/func/slow_1p08V_125C/setup.rpt``) gives the same path at 0.1835 ns:

.. code-block:: text

   broadcast_paths: core worst between registers: 0.183 ns, u_output.finish_count[1]$_DFFE_PN0P_/Q to u_output.select_rgba[19]$_DFF_P_/D

   Startpoint: u_output.finish_count[1]$_DFFE_PN0P_
   Endpoint: u_output.select_rgba[19]$_DFF_P_
                                           0.1835   slack (MET)

Placement
---------

.. image:: fsc3_core_units.png
   :alt: derivative core coloured by unit, lanes side by side, the fetch units in the strips along the macro rows

The lanes stand where they were fenced. The stack fetch's record registers stand in the north
strip beside ``u_level_ram1`` and west of it, from x = 2,744 to 3,625 um, and its level pipeline
is spread along the north strip from x = 513 to 3,203 um. Half of the stack fetch's cells lie west
of x = 755 um. The image fetch stands under the two image memories. In release 1.2's two-lane core
(``fsc_core_units.png``) the stack fetch stands near the middle of the band (median x = 1,538 um
of 3,421 um), between lane 0 and lane 1 and reaching into lane 1.

.. list-table:: Cells by unit and their spread along the band, 5% to 95% of each unit's cells
   :header-rows: 1

   * - Unit
     - ``fsc3_core`` cells
     - ``fsc3_core`` x, um
     - ``fsc_core`` cells
     - ``fsc_core`` x, um
   * - lane 0
     - 19,411
     - 65 to 1,102
     - 20,088
     - 216 to 1,001
   * - lane 1
     - 18,124
     - 1,290 to 2,351
     - 19,902
     - 1,538 to 3,206
   * - lane 2
     - 18,064
     - 2,533 to 3,581
     -
     -
   * - stack fetch
     - 4,138
     - 60 to 3,452 (median 755)
     - 4,057
     - 1,209 to 2,896 (median 1,538)
   * - image fetch
     - 1,323
     - 94 to 1,540
     - 1,109
     - 279 to 1,501
   * - output
     - 9,459
     - 1,619 to 3,519
     - 8,435
     - 1,644 to 2,421
   * - edge decoder
     - 1,721
     - 202 to 1,094
     - 1,723
     - 298 to 1,365
   * - parser
     - 1,792
     - 864 to 1,340
     - 1,806
     - 1,004 to 1,407
   * - host receive
     - 1,204
     - 1,418 to 2,087
     - 1,222
     - 1,365 to 2,006
   * - ring, resets and test muxes
     - 316
     - 346 to 3,515
     - 317
     - 1,210 to 2,104
   * - spare cells
     - 133
     - 575 to 3,451
     -
     -
   * - trees, repair and other top-level cells
     - 23,893
     - 175 to 3,543
     - 9,973
     - 363 to 3,075
   * - all drawn cells
     - 99,578
     -
     - 68,632
     -

The cores are 3,654.72 um and 3,421.44 um long. Fill, decap and antenna cells are not counted, and
x is the centre of each cell.

Broadcast paths
---------------

Each row is one register stage of a path. Slack is that of the row's worst path, at the slow
corner in functional mode. Cells are the stages of that path between the launching register or
macro and the capturing one. Wire is the routed length of every net on that path, branches to other
loads included, and straight is the Manhattan distance from its start pin to its end pin. Farthest
is the largest straight distance over the worst paths of all the row's endpoints. The row from the
finish count times the register where the core's worst path starts, which the finish queue's row
does not include.

.. list-table:: Broadcast paths of release 2.1's final core, slow corner, func mode
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst path
     - Slack, ns
     - Cells
     - Wire, um
     - Straight, um
     - Farthest, um
   * - level memory 0 to record register
     - 48
     - ``u_level_ram0`` ``A_DOUT[4]`` to ``record0_q[4]``
     - +0.528
     - 1
     - 1,121
     - 1,112
     - 1,112
   * - level memory 1 to record register
     - 48
     - ``u_level_ram1`` ``A_DOUT[31]`` to ``record1_q[31]``
     - +0.703
     - 1
     - 391
     - 370
     - 544
   * - record registers to level pipeline
     - 48
     - ``record1_q[2]`` to ``level_data[0][12]``
     - +2.609
     - 8
     - 2,478
     - 2,182
     - 2,194
   * - level pipeline, four stages
     - 288
     - ``level_data[0][43]`` to ``level_data[1][43]``
     - +4.256
     - 1
     - 1,444
     - 1,397
     - 1,694
   * - level pipeline to broadcast registers
     - 135
     - ``level_data[4][69]`` to ``lane_src_q[55]``
     - +2.755
     - 7
     - 2,559
     - 245
     - 2,114
   * - image memory 0 to bank register
     - 64
     - ``u_image_ram0`` ``A_DOUT[30]`` to ``bank0_q[30]``
     - +0.750
     - 1
     - 731
     - 721
     - 876
   * - image memory 1 to bank register
     - 64
     - ``u_image_ram1`` ``A_DOUT[58]`` to ``bank1_q[58]``
     - +1.193
     - 1
     - 290
     - 280
     - 349
   * - bank registers to pixel registers
     - 96
     - ``bank0_q[37]`` to ``pixels_q[69]``
     - +4.125
     - 5
     - 745
     - 711
     - 766
   * - pixel registers to broadcast registers
     - 96
     - ``pixels_q[87]`` to ``lane_src_q[87]``
     - +5.679
     - 1
     - 421
     - 421
     - 421
   * - broadcast registers to lane 0
     - 48
     - ``lane_opacity_q[1]`` to ``p0_opacity[1]``
     - +4.248
     - 2
     - 1,886
     - 1,812
     - 1,928
   * - broadcast registers to lane 1
     - 47
     - ``lane_opacity_q[1]`` to ``p0_opacity[1]``
     - +4.259
     - 2
     - 1,886
     - 1,621
     - 1,652
   * - broadcast registers to lane 2
     - 47
     - ``lane_src_q[83]`` to ``p0_src[19]``
     - +4.824
     - 1
     - 1,075
     - 1,061
     - 1,491
   * - lane 0 to finish queue
     - 951
     - ``tag_delay[9][22]`` to ``finish_rgba[5][28]``
     - +0.949
     - 15
     - 3,932
     - 1,620
     - 2,510
   * - lane 1 to finish queue
     - 256
     - ``backdrop_color[2]`` to ``finish_rgba[5][58]``
     - +4.266
     - 7
     - 1,320
     - 524
     - 976
   * - lane 2 to finish queue
     - 257
     - ``backdrop_color[13]`` to ``finish_rgba[4][85]``
     - +3.907
     - 8
     - 1,409
     - 845
     - 1,127
   * - finish queue to pixel select
     - 40
     - ``finish_rgba[0][19]`` to ``select_rgba[19]``
     - +2.686
     - 5
     - 1,154
     - 461
     - 1,204
   * - finish count to pixel select
     - 32
     - ``finish_count[1]`` to ``select_rgba[19]``
     - +0.183
     - 14
     - 2,745
     - 1,327
     - 1,403
   * - write registers to output FIFO
     - 42
     - ``fifo_wdata[13]`` to ``u_out_fifo`` ``A_DIN[13]``
     - +4.883
     - 5
     - 1,510
     - 1,464
     - 1,618

The core's worst path crosses the band inside the output unit. ``finish_count[1]`` stands in the
north strip at (2,226, 795) um, beside ``u_out_fifo``, and ``select_rgba[19]`` in the south strip
at (2,922, 165) um. Two weak cells drive the long wires and take 2.65 ns of the path:

.. code-block:: text

   5.649 v rebuffer17151/Y (sg13g2_inv_2)              fanout 5, 0.093 pF
   6.642 ^ u_output._10220_/Y (sg13g2_a22oi_1)         fanout 1, 0.082 pF
   8.300 v u_output._10224_/Y (sg13g2_nand4_1)         fanout 1, 0.078 pF
   9.240 v u_output.select_rgba[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   9.423   data required time
   0.183   slack (MET)

Of the broadcast stages the read of level memory 0 is the tightest. ``u_level_ram0`` stands in the
south row, and the placer put ``record0_q`` in the north strip beside ``record1_q``, so the word
crosses the whole height of the band through lane 2's west end. One buffer drives the whole wire:

.. code-block:: text

   2.711 ^ u_stack_fetch.u_level_ram0.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
   8.272 ^ u_stack_fetch.u_level_ram0.u_macro/A_DOUT[4] (RM_IHPSG13_1P_256x48_c2_bm_bist)
   8.775 ^ rebuffer12926/X (sg13g2_buf_2)                fanout 1, 0.188 pF
   8.851 ^ u_stack_fetch.record0_q[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   9.379   data required time
   0.528   slack (MET)

The read of image memory 0 follows at +0.750 ns. Its read pin is at x = 348 um, and ``bank0_q[30]``
stands at x = 1,046 um, past the east end of the macro (784 um wide). One ``sg13g2_buf_2`` drives
0.156 pF of wire to it.

Before and after
----------------

The earlier figures are those of release 2.0's layout (commit ``c3123b7``), measured with the same
scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, ``c3123b7``
     - Release 2.1, ``31c12b5``
   * - core's worst path between registers of ``clk``
     - +0.280 ns, inside lane 1 (``p2_straight[3]`` to ``p3_above[7]``)
     - +0.183 ns, output unit (``finish_count[1]`` to ``select_rgba[19]``)
   * - tightest broadcast stage
     - +0.294 ns, image memory 0 to ``bank0_q``
     - +0.528 ns, level memory 0 to ``record0_q``
   * - level memory 0 to ``record0_q``
     - +0.614 ns
     - +0.528 ns
   * - image memory 0 to ``bank0_q``
     - +0.294 ns
     - +0.750 ns
   * - lane 0 to finish queue
     - +1.585 ns, 11 cells
     - +0.949 ns, 15 cells
   * - broadcast registers to the lanes, least
     - +4.194 ns
     - +4.248 ns
   * - finish queue (``finish_rgba``) to pixel select
     - +2.066 ns
     - +2.686 ns
   * - stack fetch cells, median x
     - 5,476, 773 um
     - 4,138, 755 um

Release 2.1 gates the clocks of the stack fetch's register groups that hold between loads, which
removed their hold multiplexers (``release12_signoff.rst``). The difference in cells was not broken
down further.

Judgement
---------

Every stage of the broadcast paths from the memories to the lanes' input registers has more slack
than the core's worst path. The record word passes the record registers, the five stages of the
level pipeline (``level_data``), which wait for the image read, and the broadcast registers before
each lane's input registers, so every long crossing of the band on the way to the lanes has a cycle
of its own. Those stages after a memory's first register keep 2.609 ns or more over distances of up
to 2,182 um, and the stages into the lanes keep 4.248 ns or more.

It is no longer true that the broadcast paths leave the core's margin alone. On the way out of the
lanes, the output unit's select from the finish queue's count register crosses the band from north
to south and is the core's worst path at +0.183 ns. The lane 0 results reach the finish queue with
+0.949 ns. The layout still meets setup at sign-off, so the placement as built stands for release
2.1, but a later change to the derivative's placement, or an ECO near ``u_out_fifo`` or the finish
queue, must keep the pixel select in view, because it sets the core's margin. Of the broadcast
stages, the SRAM reads of level memory 0 (+0.528 ns) and image memory 0 (+0.750 ns) are the
closest. Their first register does not stand beside the macro, as the two-lane release's floorplan
section asks.

Commands
--------

.. code-block:: text

   make fsc3-broadcast-paths          # table in build/own/broadcast_paths/broadcast_paths.tsv, log beside it
   make fsc3-broadcast-paths-cases    # the script must fail on a missing lane and on two unjoined units

The first ran from 04:26:02 to 04:27:44 UTC (102 s on one thread) with 18 rows, and the second
from 04:18:22 to 04:19:54 UTC, both with the Makefile's default inputs, which are the build of the
recorded run.
Both cases failed as they must:

.. code-block:: text

   broadcast_paths: FAIL broadcast registers to lane 3: nothing in the layout matches gen_lane[3].u_lane.p0_*/D
   CASE PASS: broadcast_paths_missing_lane caught its fault
   broadcast_paths: FAIL lane 2 to lane 0 inputs: no timed path from its starts to its ends
   CASE PASS: broadcast_paths_no_path caught its fault

An earlier run of the first target, from 04:16:26 to 04:18:04 UTC, had the 17 rows without the
finish count and gave the same figures for them. A trial with every register of the finish queue
as the start found the same worst path as the finish count's row:

.. code-block:: text

   broadcast_paths: finish count to pixel select              32 ends  slack  0.183 ns  14 stages  wire   2745 um  straight   1327 um  farthest   1403 um
   broadcast_paths:     u_output.finish_count[1]$_DFFE_PN0P_/Q (2226, 795 um) to u_output.select_rgba[19]$_DFF_P_/D (2922, 165 um)

The unit table holds the lines that ``scripts/unit_picture.py`` prints. It ran from 04:20:04 to
04:20:10 UTC on each core's final DEF with the arguments of ``make unit-pictures``, writing its
pictures to a scratch directory. Both pictures came out byte for byte the same as
``runs/fsc_core_units.png`` and ``runs/fsc3_core_units.png``, which therefore show these layouts.

Not run
-------

* Hold, the fast corner and the shift mode were not looked at for these paths. The whole sign-off
  run times them with the rest of the core.
* The wire column counts whole nets, so a net that also feeds other loads counts those branches.
* The timer found 170 drivers without parasitics in the layout. None lies on a measured path,
  because the script fails a row whose path has one.
* Release 1.2's broadcast paths were not timed. Its sign-off parasitics are in the build, but the
  rows file names three lanes, and no rows file for two lanes was written. Its placement is shown in
  the picture and the unit table alone.
* No other placement of the derivative was built to measure what the fetch units at the middle of
  the band, or the finish queue's count beside the pixel select, would give.
