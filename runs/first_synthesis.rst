First synthesis and the lane count
==================================

The first synthesis of ``fsc_core`` with three lanes, at the slow corner with the technology LEF
and every register kept, gave far more cells than the plan's estimate of about 32,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (three lanes, placed)
   * - ``gen_lane[0]``, ``[1]``, ``[2]``
     - 20,548, 20,301, 20,300
   * - ``u_output``
     - 9,293
   * - ``u_stack_fetch``
     - 5,470
   * - ``u_parser``
     - 1,780
   * - ``u_edge_decoder``
     - 1,695
   * - ``u_image_fetch``
     - 1,368
   * - ``u_host_rx``
     - 1,159
   * - ``u_ring``
     - 299
   * - top level (ties, scan enable tree, port buffers, lockup latches)
     - 10,405

Synthesis reported 83,753 cells and 9,367 registers, and estimated the clock 1.81 ns short.
Placement with scan flops reached a worst setup slack of -0.172 ns at the slow corner, with every
failing path inside the lanes' nonseparable blend (``l2_backdrop_sat`` to ``l3_clip_high``,
``l3_setlum_luma``, ``l3_above``).

A lane needs 28 rounded 8 x 8 multipliers and six reciprocal tables to retire one blend level per
cycle, with the multipliers already shared between the separable blends, SetSat and the ClipColor
divide. One rounded multiplier is about 300 cells in this library, which has no full-adder cell.
The plan's figure of 11,400 cells a lane did not allow for that.

A lane-alone synthesis gave 20,339 cells, 1,421 flip-flops and +0.67 ns of setup slack with ideal
clocks. An earlier core synthesis with two lanes gave 60,103 cells.

Decision
--------

``LANES`` is set to 2, the value whose cell count is nearest the estimate, as the requirements
allow when trial synthesis runs over. The throughput bar scales to 50 x 2 / 3 = 33.3 Mpx/s. The
chip's locked goal ``bench_mpx_per_s`` still reads 50, which misstates the requirement for two
lanes, so it stands in ``signoff/pending`` with that reason.

The core and die are derived again from the two-lane synthesis (see ``runs/README.rst``).
