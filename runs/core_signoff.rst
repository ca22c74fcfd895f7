Core sign-off
=============

Two whole sign-off runs of ``fsc_core`` decided the last layout changes.

First whole run
---------------

The first run judged flow run 2 (RTL ``62a50af`` with the test-mode reset mask), before the lane
loop was rebalanced. It failed three checks.

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.23833 ns, gen_lane[1].u_lane.l2_op[0] to
                 gen_lane[1].u_lane.l3_above[7]; 35 of 15588 endpoints miss
   FAIL  drc     NW.b1, 36 markers, at (1919.68, 933.66) and others
   FAIL  crossings  the pending row for reset/rst_n matches nothing

The slack miss is the lane loop described in :doc:`lane_loop`. The DRC markers all lay between
the end of a row and the left edge of a dual-port SRAM (``u_host_fifo`` at x = 1463.6 um and
``u_out_fifo`` at x = 1920.56 um). Rule NW.b1 asks for 1.8 um of P-well between N-wells of
different nets, and the rows ran to 1.76 um of the SRAM's N-well. The rows are now cut 4 um clear
of every macro side (``flow/core/rows.tcl``). The reset crossing passed once the reset
synchronizer's test bypass became a kit mux cell, so its pending row was removed.

Second whole run
----------------

The second run judged flow run 4: the rebalanced loop and the new row cut, at commit ``c99cbff``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fsc_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 2, flow)
     - After (run 4, sign-off)
   * - setup slack, func, slow corner
     - -0.238 ns
     - +0.384 ns
   * - hold slack, fast corner
     - +0.035 ns
     - +0.037 ns
   * - DRC markers
     - 36
     - 0
   * - power on the workload
     - 100.7 mW
     - 118.2 mW
   * - static IR drop, core grid
     - 0.039%
     - 0.044%
   * - clock skew
     -
     - 83 ps
   * - utilization
     - 55.6%
     - 56.3%
   * - mutants caught
     -
     - 96.7% of 30, 100% of 20 in control logic
   * - lines and branches covered
     -
     - 100% and 99.9%

The one surviving mutant inverts the test-mode select of the engine domain's hard reset bypass.
In functional mode it only lets the engine domain's handshake flops leave reset two ``eng_clk``
edges early, while they still hold their reset values, and nothing at the ports can show it.

The hold margin of 37 ps at the fast corner is the thinnest figure. The report's first path is a
removal check, from the host domain's reset synchronizer ``u_rst_host.stable`` to
``u_host_rx.write_gray[1]`` on ``host_clk``.

Not run here: the chip level, which is in :doc:`chip_signoff`.
