Three-lane derivative, floorplan as built
=========================================

The derivative's plan put the stack fetch and the image fetch at the middle of the band, with lane 1
beside them. Only the lanes are fenced, and the placer spread the fetch units along the strips
beside the macro rows instead. This record measures what that costs the broadcast paths: the record
word and the image word from their memories to each lane's input registers, and each lane's result
to the output unit's finish queue and on to the output FIFO.

Figures come from the final core layout of the ``make signoff-fsc3`` run on commit ``c3123b7``
(``eco/6_final.def``, the file that the ``fsc3_core`` sign-off run read) and that run's slow-corner
parasitics (``parasitics/slow_1p08V_125C.spef``), timed with ``sdc/fsc_core_func.sdc`` after the
clock tree, the slow Liberty views of the cells and SRAMs, and 5% OCV. The script ran on commit
``f64aa8e``. In the same session the core's worst path between registers of ``clk`` comes out at
+0.280 ns, inside lane 1 (``p2_straight[3]`` to ``p3_above[7]``), which is the sign-off run's figure.

Placement
---------

.. image:: fsc3_core_units.png
   :alt: derivative core coloured by unit, lanes side by side, the fetch units in the strips along the macro rows

The lanes stand where they were fenced. The stack fetch fills much of the north strip, its record
registers beside ``u_level_ram1``, its level pipeline spread from x = 561 to 3,194 um, and the rest of
it in the west of both strips, near the edge decoder and the image fetch. The image fetch stands under the two image
memories. In release 1.0 (``fsc_core_units.png``) the stack fetch stood at the middle of the band
between the two lanes.

.. list-table:: Cells by unit and their spread along the band, 5% to 95% of each unit's cells
   :header-rows: 1

   * - Unit
     - ``fsc3_core`` cells
     - ``fsc3_core`` x, um
     - ``fsc_core`` cells
     - ``fsc_core`` x, um
   * - lane 0
     - 18,608
     - 66 to 1,095
     - 18,773
     - 199 to 1,023
   * - lane 1
     - 17,225
     - 1,312 to 2,345
     - 18,471
     - 1,932 to 3,206
   * - lane 2
     - 17,702
     - 2,535 to 3,579
     -
     -
   * - stack fetch
     - 5,476
     - 89 to 3,528 (median 773)
     - 5,346
     - 1,193 to 2,847 (median 1,506)
   * - image fetch
     - 1,351
     - 30 to 1,546
     - 1,128
     - 268 to 1,509
   * - output
     - 9,424
     - 1,706 to 3,527
     - 8,339
     - 1,521 to 2,401
   * - edge decoder, parser, host receive
     - 1,694, 1,795, 1,215
     - 174 to 2,088
     - 1,684, 1,747, 1,209
     - 306 to 2,008
   * - spare cells
     - 133
     - 575 to 3,449
     -
     -
   * - trees, repair and other top-level cells
     - 24,873
     - 120 to 3,508
     - 12,964
     - 209 to 3,197

Broadcast paths
---------------

Each row is one register stage of a path. Slack is that of the row's worst path, at the slow
corner in functional mode. Cells are the stages of that path between the launching register or
macro and the capturing one. Wire is the routed length of every net on that path, branches to other loads
included, and straight is the Manhattan distance from its start pin to its end pin. Farthest is the
largest straight distance over the worst paths of all the row's endpoints.

.. list-table:: Broadcast paths of the derivative's final core, slow corner, func mode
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
     - ``u_level_ram0`` ``A_DOUT[3]`` to ``record0_q[3]``
     - +0.614
     - 2
     - 1,213
     - 1,193
     - 1,244
   * - level memory 1 to record register
     - 48
     - ``u_level_ram1`` ``A_DOUT[46]`` to ``record1_q[46]``
     - +0.779
     - 1
     - 450
     - 448
     - 469
   * - record registers to level pipeline
     - 48
     - ``record0_q[2]`` to ``level_data[0][12]``
     - +2.104
     - 8
     - 3,048
     - 1,630
     - 2,051
   * - level pipeline, four stages
     - 288
     - ``level_data[3][48]`` to ``level_data[4][48]``
     - +4.302
     - 1
     - 1,578
     - 1,450
     - 1,572
   * - level pipeline to broadcast registers
     - 135
     - ``level_data[4][45]`` to ``lane_src_q[21]``
     - +3.201
     - 3
     - 1,926
     - 1,859
     - 1,940
   * - image memory 0 to bank register
     - 64
     - ``u_image_ram0`` ``A_DOUT[12]`` to ``bank0_q[12]``
     - +0.294
     - 1
     - 797
     - 774
     - 1,025
   * - image memory 1 to bank register
     - 64
     - ``u_image_ram1`` ``A_DOUT[47]`` to ``bank1_q[47]``
     - +1.054
     - 1
     - 241
     - 237
     - 330
   * - bank registers to pixel registers
     - 96
     - ``bank1_q[43]`` to ``pixels_q[75]``
     - +4.718
     - 5
     - 528
     - 92
     - 581
   * - pixel registers to broadcast registers
     - 96
     - ``pixels_q[66]`` to ``lane_src_q[66]``
     - +5.626
     - 1
     - 407
     - 372
     - 408
   * - broadcast registers to lane 0
     - 48
     - ``lane_op_q[2]`` to ``p0_op[2]``
     - +4.194
     - 2
     - 2,094
     - 2,054
     - 2,054
   * - broadcast registers to lane 1
     - 47
     - ``lane_op_q[2]`` to ``p0_op[2]``
     - +4.268
     - 2
     - 2,094
     - 1,265
     - 1,395
   * - broadcast registers to lane 2
     - 47
     - ``lane_src_q[84]`` to ``p0_src[20]``
     - +4.783
     - 1
     - 1,294
     - 1,274
     - 1,735
   * - lane 0 to finish queue
     - 951
     - ``tag_delay[9][22]`` to ``finish_meta[6][1]``
     - +1.585
     - 11
     - 3,327
     - 1,592
     - 2,125
   * - lane 1 to finish queue
     - 257
     - ``backdrop_color[10]`` to ``finish_rgba[0][50]``
     - +4.060
     - 7
     - 1,398
     - 697
     - 884
   * - lane 2 to finish queue
     - 257
     - ``backdrop_color[7]`` to ``finish_rgba[2][95]``
     - +3.948
     - 7
     - 1,470
     - 510
     - 865
   * - finish queue to pixel select
     - 39
     - ``finish_rgba[2][7]`` to ``select_rgba[7]``
     - +2.066
     - 6
     - 1,438
     - 952
     - 1,537
   * - write registers to output FIFO
     - 42
     - ``fifo_we`` to ``u_out_fifo`` ``A_MEN``
     - +4.773
     - 6
     - 996
     - 647
     - 1,573

The tightest stage is the read of image memory 0. Its registers stand 887 to 1,273 um from the
west edge, past the east end of the macro (784 um wide), where the rest of the image fetch and the
broadcast registers are. One weak buffer drives the whole wire:

.. code-block:: text

   2.434 ^ u_image_fetch.u_image_ram0.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   7.902 ^ u_image_fetch.u_image_ram0.u_macro/A_DOUT[12] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   8.740 ^ rebuffer12572/X (sg13g2_buf_1)                  fanout 1, 0.171 pF
   8.816 ^ u_image_fetch.bank0_q[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   9.109   data required time
   0.294   slack (MET)

The read of level memory 0 is next. ``u_level_ram0`` stands in the south row, and the placer put
``record0_q`` in the north strip beside ``record1_q``, so the word crosses the whole height of the
band through lane 2's area.

Judgement
---------

Every broadcast stage has more slack than the core's worst path between registers (+0.280 ns in
lane 1), so the broadcast paths do not cost the core margin, and the placement as built stands. The
record word passes the record registers, the five stages of the level pipeline (``level_data``),
which wait for the image read, and the broadcast registers before each lane's input registers, so
every long crossing of the band has a cycle of its own. Every stage after a memory's first register
keeps 1.585 ns or more over distances of up to 2,054 um, and the stages into the lanes keep 4.194 ns
or more.

Two stages are close, and neither is a broadcast to the lanes: the SRAM reads of image memory 0
(+0.294 ns, 0.014 ns above the core's worst) and of level memory 0 (+0.614 ns). Their first
register does not stand beside the macro, as the two-lane release's floorplan section asks. Of the
image read's delay, 0.91 ns lie between the macro pin and the register, in the wire and its buffer.
A later change to the derivative's placement, or an ECO near the image memories, must keep that path
in view.

Commands
--------

.. code-block:: text

   make fsc3-broadcast-paths          # table in build/own/broadcast_paths/broadcast_paths.tsv, log beside it
   make fsc3-broadcast-paths-cases    # the script must fail on a missing lane and on two unjoined units
   make unit-pictures                 # runs/fsc_core_units.png and runs/fsc3_core_units.png

``fsc3-broadcast-paths`` reads the rows in ``scripts/broadcast_paths_fsc3.txt`` and takes about two
minutes on one thread. Here it ran with ``FSC3_CORE_BUILD`` and ``BROADCAST_RUN`` set to the build
of the run on ``c3123b7``, and ``make unit-pictures`` with ``CORE_BUILD`` set to release 1.0's
rebuild on commit ``f509678`` (``fsc3_closure.rst``, Release 1.0 unchanged), whose frozen core the
picture shows. Both cases failed as they must:

.. code-block:: text

   broadcast_paths: FAIL broadcast registers to lane 3: nothing in the layout matches gen_lane[3].u_lane.p0_*/D
   CASE PASS: broadcast_paths_missing_lane caught its fault
   broadcast_paths: FAIL lane 2 to lane 0 inputs: no timed path from its starts to its ends
   CASE PASS: broadcast_paths_no_path caught its fault

Not run
-------

* Hold and the fast corner, and the shift mode, were not looked at for these paths. The whole
  sign-off run times them with the rest of the core.
* The wire column counts whole nets, so a net that also feeds other loads counts those branches.
* Release 1.0's broadcast paths were not timed, because no sign-off parasitics of its final core
  were at hand. Its placement is shown in the picture alone.
* No other placement of the derivative was built to measure what the fetch units at the middle of
  the band would give.
