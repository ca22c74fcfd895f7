Humenne-FSC integration notes
=============================

These notes are for you if you place ``fsc_chip`` in a package and on a board, or reuse the
``fsc_core`` partition in another die. The behaviour at the ports is in :doc:`interface` and the
design itself in :doc:`specification`.

Hand-off views
--------------

``make`` builds every view from a clean checkout with the installed tools. Nothing that it builds is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Core partition
     - Chip
   * - GDS
     - ``build/core/results/ihp-sg13g2/fsc_core/base/6_final.gds``
     - ``build/chip/fsc_chip.gds``
   * - LEF abstract
     - ``build/core/results/ihp-sg13g2/fsc_core/base/fsc_core.lef``
     -
   * - Liberty, one file a corner
     - ``fsc_core_slow.lib``, ``fsc_core_typ.lib``, ``fsc_core_fast.lib`` beside the LEF
     -
   * - netlist
     - ``6_final.v`` beside the LEF
     - ``rtl/fsc_chip.v`` (pads and the core only)
   * - parasitics
     - one SPEF a corner from the sign-off run, under ``build/signoff/fsc_core/``
     - the same under ``build/signoff/fsc_chip/``
   * - constraints
     - ``sdc/fsc_core_func.sdc``, ``sdc/fsc_core_shift.sdc``
     - ``sdc/fsc_chip_func.sdc``, ``sdc/fsc_chip_shift.sdc``

The core's Liberty views were each written in a session with one corner loaded, from an SDC without
the slow library's driving cells, so the fast view carries fast clock-to-output times.

Board
-----

The output pads drive 10 pF within the 12 ns clock-to-out of the engine video and the 20 ns of
``ring_out``. Keep the board load of each output at or below 10 pF, because the pads' own Liberty
limit is lower and the timing was closed on their tables up to that load.

``host_clk`` must be forwarded with the host data, so that the data meets 1.0 ns minimum and 4.0 ns
maximum input delay at the pads. The host synchronizes ``host_ready`` and must stop within 16 beats
of its falling edge. ``eng_stall`` is sampled on ``eng_clk`` with 9 ns setup and 2 ns hold budgets.
The four functional clocks may come from unrelated sources.

The die has 16 supply pads. Four IOVDD/IOVSS pairs sit among the engine outputs on the north side,
and each side has one core VDD/VSS pair. Connect every supply pad.

Bring-up
--------

1. Hold ``rst_n`` low while the clocks start, then release it. ``test_mode`` and ``scan_en`` stay
   low.
2. Shift a 56-bit ring frame with ``LINE_WIDTH``, ``PAGE_COLOR`` and ``CTRL`` = 0, wait 16
   ``ring_clk`` cycles, then shift a frame with ``CTRL.resume`` set and wait again. ``STATUS.resync``
   reads 0 and ``host_ready`` rises.
3. Load the edge table and the level records, and write record 0 (stack 0 covers every line left of
   its first edge).
4. Send ``BAND_START``, the image rows and ``BAND_END`` for each band.

After any soft reset, release it with a second update and then write resume in a third, as the
specification's "Resets" section describes. Read ``STATUS`` to see whether a band was abandoned.

Scan test
---------

With ``test_mode`` and ``scan_en`` at 1, every flip-flop is in one of eight chains clocked by
``clk`` (the test clock muxes route ``clk`` to the host, engine and ring domains). Chain ``i``
enters on ``host_data[i]`` and leaves on ``eng_data[i]``. Chain lengths and their lockup latches are
listed by the flow in ``build/core/reports/ihp-sg13g2/fsc_core/base/scan_chains.rpt``. Shift at
25 MHz or slower with ``rst_n`` held high.
