Humenne-FSC integration notes
=============================

``fsc_chip`` is a 71-pad IHP SG13G2 die of 4,145 x 1,658 um around one hardened partition,
``fsc_core``, which holds all of the logic and the nine SRAMs. These notes are for you if you place
the die in a package and on a board, or reuse ``fsc_core`` in another die. The behaviour at the
ports is in :doc:`interface` and the design itself in :doc:`specification`.

Hand-off views
--------------

The views are built for two databases, the frozen design and the ECO design that carries the late
change (see the specification's "Late change" section). Each database is a routed core, a routed
chip and a whole sign-off run of each level. Build them first, then collect the views:

.. code-block:: sh

   make core-final chip-gds signoff-core-run signoff-chip-run
   make -j 2 handoff

``make handoff-frozen`` and ``make handoff-eco`` build one database's views alone. The views go to
``build/handoff/frozen/`` and ``build/handoff/eco/``, the session logs to ``build/handoff/logs/``,
and none of it is committed. Each view is copied or written from a named source. If a source is
missing, the target stops with ``Hand-off: missing PATH``, so an incomplete set is never handed
off. The last step writes ``SHA256SUMS`` over every view of the database.

.. list-table:: Sources of each database (make variables ``HANDOFF_FROZEN_*`` and ``HANDOFF_ECO_*``)
   :header-rows: 1

   * - Source
     - Frozen
     - ECO
   * - core results (``_CORE``)
     - ``build/core/results/ihp-sg13g2/fsc_core/base``
     - ``build/core/results/ihp-sg13g2/fsc_core/late_eco``
   * - chip (``_CHIP``)
     - ``build/chip``
     - ``build/chip_eco``
   * - core sign-off run (``_CORE_RUN``)
     - ``build/signoff/fsc_core``
     - ``build/signoff/fsc_core_eco``
   * - chip sign-off run (``_CHIP_RUN``)
     - ``build/signoff/fsc_chip``
     - ``build/signoff/fsc_chip_eco``
   * - constraints, chip RTL, pad order
     - ``sdc/``, ``rtl/fsc_chip.v``, ``flow/chip/pad_order.txt``
     - the same, because the late change leaves die, pads and macros as they are

Each database gives the views below. CORNER is ``slow``, ``typ`` or ``fast`` and MODE is ``func``
or ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - What it is
     - Where it comes from
   * - ``gds/fsc_chip.gds``
     - the die with seal ring and fill, top cell ``fsc_chip``, the core's layout merged in
     - ``build/chip/fsc_chip.gds`` from the chip flow (``make chip-gds``)
   * - ``gds/fsc_core.gds``
     - the routed core with the SRAM layouts
     - ``6_final.gds`` of the core's final stage (``make core-final``)
   * - ``lef/fsc_core.lef``
     - the core's abstract: outline, pins and the true shapes near its edge
     - ``fsc_core.lef`` of the core's final stage
   * - ``lib/fsc_core_CORNER.lib``
     - the core's timing model in func mode
     - the core's final stage, one session per corner
   * - ``lib/fsc_core_shift_CORNER.lib``
     - the core's timing model in shift mode, at the corners where the flow writes one
     - the core's final stage, copied where present
   * - ``netlist/fsc_core.v``
     - the core's final netlist, with scan chains, clock trees and repair buffers
     - ``6_final.v`` of the core's final stage
   * - ``netlist/fsc_chip.v``
     - the chip's final netlist: pads, ``u_core`` and the chip's own buffers and antenna diodes,
       without fill, bond pads and corner cells
     - written from the routed chip DEF by ``scripts/def_netlist.tcl``
   * - ``spef/fsc_core_CORNER.spef``, ``spef/fsc_chip_CORNER.spef``
     - parasitics of each level at each corner
     - the sign-off run of that level (``parasitics/CORNER.spef``)
   * - ``sdc/fsc_core_MODE.sdc``, ``sdc/fsc_chip_MODE.sdc``
     - constraints by level and mode
     - ``sdc/``
   * - ``pads/fsc_chip_pads.csv``
     - the pad list
     - ``scripts/pad_list.tcl`` on the routed chip DEF, the chip RTL and the pad order
   * - ``timing/MODE_CORNER_setup.rpt``, ``_hold.rpt``, ``_ports.rpt``
     - setup, hold and the budgets at the pads, chip and core timed flat, at the slow and fast
       corners
     - ``scripts/handoff_timing.tcl`` in OpenROAD's ``sta``, on the netlists, parasitics and
       constraints above
   * - ``ir/fsc_core_NET.rpt``, ``ir/fsc_chip_NET.rpt``, ``ir/ir_total.rpt``
     - static IR drop of each rail (``VDD``, ``VSS``) at each level, and their sum
     - the sign-off runs' ``ir/NET.log``, and ``scripts/ir_total.py`` on both runs' ``report.json``

What the views rest on
----------------------

The core's LEF and Liberty views are abstracts. Each Liberty view was written in a session with one
corner loaded, from an SDC without the slow library's driving cells, so the fast view carries fast
clock-to-output times. The flow writes its own parasitics once and stores the same file under the
three corner names, so every Liberty view rests on that single extraction. The views carry timing
arcs and checks but no power. Anything you time at the chip level on the abstract is therefore an
estimate, and a power analysis on the abstract alone sees the core draw no current.

The SPEF files come from the sign-off runs, which extract with the kit's RC rules and scale each
corner. Their names match the hand-off netlists. The flow's own ``6_final_CORNER.spef`` files are not
handed off, because they are one extraction under three names.

Every timing figure in ``timing/`` is measured on the full netlists of both levels, not on the
abstract. The kit has slow, typical and fast Liberty for each SRAM, but its fast SRAM view is at
-55 C while the cells and pads are at -40 C. At the fast corner the SRAMs are therefore timed
colder than the rest of the die, and the figures of paths into or out of an SRAM are estimates. On
the frozen database the worst fast-corner hold path ends at an SRAM data input.

The IR drop of both levels is computed at the typical corner, with the SRAMs' typical Liberty for
their power, so every IR figure is an estimate. The core's abstract carries no power, so the chip's
run counts the core with the power of the core's own sign-off run (118 mW), as the chip run's
notes say.

Pad list
--------

``pads/fsc_chip_pads.csv`` has one row for each of the 71 pads. The script reads each pad's cell
and net from the chip RTL, its side and order from the pad order, and its position and net from the
routed DEF. It fails if any of these disagree, or if a pad is placed out of its order.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``side``
     - ``north``, ``south``, ``east`` or ``west``
   * - ``order``
     - position along the side from 1, west to east on north and south, south to north on east and
       west
   * - ``pad``
     - pad instance (``u_pad_eng_data_23``)
   * - ``cell``
     - pad cell of the kit's I/O library
   * - ``net``
     - chip port, or supply net of a supply pad
   * - ``direction``
     - ``input``, ``output``, ``power`` or ``ground``
   * - ``supply_domain``
     - ``IOVDD/IOVSS`` for signal pads and the I/O supply pads, ``VDD/VSS`` for the core supply pads
   * - ``x_um``, ``y_um``
     - centre of the pad's 70 x 70 um bond pad, from the die's lower left corner

Timing reports
--------------

The reports are written from one ``sta`` session per mode and corner, because with several corners
loaded the views mix their delays. Each session reads the cells, pads and SRAMs of its corner, the
chip netlist with the core netlist below it, both levels' parasitics, the chip's SDC of the mode and
the core's bounds between its clocks. The 5% on-chip variation and the clock uncertainties are in
the SDC. A session stops if any loaded driver has no parasitics.

``_setup.rpt`` and ``_hold.rpt`` give the worst slack, the total negative slack, the ten worst
endpoints of each path group and the three worst paths in full. ``_ports.rpt`` gives, for every
pad, the clock at the pad, the arrival at the pad from the launching clock edge and the setup and
hold slack. For an input the arrival is the external delay from the SDC, and for an output it is
the chip's clock-to-out into the 10 pF load. The worst path of each clock at the pads follows in
full.

Some ports show no timed path. The clock pads are clocks. In func mode ``test_mode`` and
``scan_en`` are held at 0 by case analysis. ``rst_n`` has no clock, and the chip's SDC bounds it
only to the core's pin, which is not a timing endpoint once the core is flat. That bound applies
where the core is an abstract, and the core's own SDC bounds the path from its ``rst_n`` pin in the
core's sign-off run. In shift mode the functional clock pads are held at 0.

IR reports
----------

``ir/fsc_core_VDD.rpt`` and its siblings are the sign-off command's reports of each rail at each
level: worst and average drop, the drop in percent of the supply and the current in the worst grid
segment. The core's drop is taken over its TopMetal1 supply pins and the chip's over its supply
pads. ``ir/ir_total.rpt`` adds the two levels' drops per rail and holds the sum to the 3% of the
requirement, which the specification's "Power" section shares as 1.5% for each level.
``ir_total.py`` reads each level's figure from its run's ``report.json``, so both runs must be
whole runs, not early ones.

Status of the views
-------------------

``make handoff`` was run on the build of the ``make signoff`` run recorded in
``runs/signoff_run.rst``. ``build/handoff/frozen`` and ``build/handoff/eco`` each hold 38 views and
their ``SHA256SUMS``. The ECO's chip views come from the chip rebuilt around the patched core, whose
DEF is the frozen chip's.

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
and each side has one core VDD/VSS pair. Connect every supply pad. The pad list gives the position
of each one.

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
