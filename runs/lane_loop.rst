Setup miss in the lanes' backdrop loop
======================================

The first routed two-lane core (run 2, RTL ``62a50af``) missed setup at the slow corner.

.. code-block:: text

   routed, extracted   slow setup WNS -0.227 ns, TNS -3.07 ns, 29 endpoints
   worst path          gen_lane[1].u_lane.l2_saturation[4] -> l3_above[7], about 63 cells
   endpoints           l3_above, l3_below, l3_clip_low, l3_clip_high, l3_setlum_luma

Every failing endpoint was in the second stage of the six-cycle backdrop loop. The loads on that
path were small (mostly under 0.03 pF), so the cause was logic depth, not wire length. Repair
had sized what it could. The stage formed the SetSat triple with a multiply, then the weighted luma
of the triple, then 18-bit clip compares against the target luma, all in one cycle.

Sizing by footprint was freed, repair was given a higher price on area, and the clock root's
buffer distance went from 160 to 320 um, which took post-tree slack on one RTL from -0.470 to
-0.274 ns. That left the loop stage as the only failing group, so the fix went into the RTL.

The rebalanced loop forms the result alpha, the SetSat top value, its weighted luma and both clip
bounds a stage earlier from registered channel ranks, and makes each colour term of the first loop
stage one multiply with a selected factor. The third stage keeps only the middle multiply and
two-operand sums. The loop stays six cycles and the latency ten.

.. list-table:: Lane alone, synthesized with the core's derate, slow corner
   :header-rows: 1

   * - RTL
     - Cells
     - Worst loop stage slack (ns)
   * - before
     - 20,571
     - +0.76 (loop 3)
   * - after
     - 19,838
     - +1.36 (loop 3)

The lane matched its reference on 1.2 million levels, in the simulator's reading and in the Yosys
reading of the RTL. The routed result with the new loop is run 3 in the table.
