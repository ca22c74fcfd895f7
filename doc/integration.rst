Humenne-FSC integration notes
=============================

``fsc_chip`` is a 71-pad IHP SG13G2 die around one hardened partition, ``fsc_core``, which holds all
of the logic and the nine SRAMs. Two releases are built from this repository, both laid out at
commit ``31c12b5``. Release 1.2 has two compositing lanes on a die of 4,145 x 1,658 um, and comes as
the frozen design and the ECO design, which carries the late change (see the specification's "Late
change" section). Release 2.1, the three-lane derivative, carries the late change as well and places
a three-lane core on a die of 4,380 x 1,752 um. It keeps the two-lane release's package, pinout,
pad order, clocks, modes and constraints. These notes are for you if you place either die in a
package and on a board, or reuse its ``fsc_core`` in another die. The behaviour at the ports is in :doc:`interface` and the design
itself in :doc:`specification`.

Hand-off views
--------------

The views are collected from three databases. Each database is a routed core, a routed chip and a
whole sign-off run of each level.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release
     - Database
     - Built by
   * - ``build/handoff/frozen``
     - 1.2
     - the frozen design
     - ``make signoff-core-build signoff-chip-build signoff-core-recorded signoff-chip-recorded``
   * - ``build/handoff/eco``
     - 1.2
     - the frozen design with the late change
     - ``make signoff-core-eco-build signoff-chip-eco-build signoff-core-eco-recorded signoff-chip-eco-recorded``
   * - ``build/handoff/fsc3``
     - 2.1
     - the three-lane derivative, whose core is the timing ECO's result
     - ``make signoff-fsc3-core-build signoff-fsc3-chip-build signoff-fsc3-core-recorded signoff-fsc3-chip-recorded``

The ECO is made on the frozen core's routed database, so build the frozen database first.
``make signoff`` builds all three. Note that each chip's sign-off run ends the make call with an
error, because the chips give SIGNOFF OPEN on the fault of the sign-off command that
``signoff/pending`` lists. The run is whole all the same, and its reports are used. Once the
databases are built, collect the views:

.. code-block:: sh

   make -j 2 handoff

``make handoff-frozen``, ``make handoff-eco`` and ``make handoff-fsc3`` build one database's views
alone. ``HANDOFF_DIR`` moves the output from ``build/handoff``. The session logs go to
``build/handoff/logs/``, and none of it is committed. Each view is copied or written from a named
source, and nothing is rebuilt. If a source is missing, the target stops with ``Hand-off: missing
PATH``, so an incomplete set is never handed off. The last step writes ``SHA256SUMS`` over every view
of the database.

.. list-table:: Sources of each database (make variables ``HANDOFF_FROZEN_*``, ``HANDOFF_ECO_*`` and ``HANDOFF_FSC3_*``)
   :header-rows: 1

   * - Source
     - Frozen
     - ECO
     - Derivative
   * - core results (``_CORE``)
     - ``build/core/results/ihp-sg13g2/fsc_core/base``
     - ``build/core/results/ihp-sg13g2/fsc_core/late_eco``
     - ``build/fsc3_core/results/ihp-sg13g2/fsc_core/eco``
   * - chip (``_CHIP``)
     - ``build/chip``
     - ``build/chip_eco``
     - ``build/fsc3_chip``
   * - core sign-off run (``_CORE_RUN``)
     - ``build/signoff/fsc_core``
     - ``build/signoff/fsc_core_eco``
     - ``build/signoff/fsc3_core``
   * - chip sign-off run (``_CHIP_RUN``)
     - ``build/signoff/fsc_chip``
     - ``build/signoff/fsc_chip_eco``
     - ``build/signoff/fsc3_chip``
   * - chip RTL (``_CHIP_RTL``)
     - ``rtl/fsc_chip.v``
     - ``rtl/fsc_chip.v``
     - ``build/fsc3/src/rtl/fsc_chip.v`` (``make fsc3-src``)
   * - constraints (``_SDC``), pad order (``_PAD_ORDER``)
     - ``sdc/``, ``flow/chip/pad_order.txt``
     - the same
     - the same, as in the derivative's sign-off configurations

Each database gives the same 38 views. CORNER is ``slow``, ``typ`` or ``fast`` and MODE is ``func``
or ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - What it is
     - Where it comes from
   * - ``gds/fsc_chip.gds``
     - the die with seal ring and fill, top cell ``fsc_chip``, the core's layout merged in
     - ``fsc_chip.gds`` of the chip
   * - ``gds/fsc_core.gds``
     - the routed and filled core with the SRAM layouts
     - ``6_final.gds`` of the core results
   * - ``lef/fsc_core.lef``
     - the core's abstract: outline, pins and the true shapes near its edge
     - ``fsc_core.lef`` of the core results
   * - ``lib/fsc_core_CORNER.lib``
     - the core's timing model in func mode, at all three corners
     - the core's final stage, one session per corner
   * - ``lib/fsc_core_shift_slow.lib``, ``lib/fsc_core_shift_fast.lib``
     - the core's timing model in shift mode, at the two corners where shift mode is signed off
     - the core's final stage, one session per corner
   * - ``netlist/fsc_core.v``
     - the core's final netlist, with scan chains, clock trees and repair buffers
     - ``6_final.v`` of the core results
   * - ``netlist/fsc_chip.v``
     - the chip's final netlist: pads, bond pads, ``u_core`` and the chip's own buffers and antenna
       diodes, without fill and corner cells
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

Corners and modes
-----------------

Every corner takes the cells, pads and SRAMs of the kit at their own voltages and temperatures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - SRAMs
     - Views at this corner
   * - ``slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - Liberty in both modes, SPEF, timing reports in both modes
   * - ``typ``
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - func-mode Liberty, SPEF, IR drop
   * - ``fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - Liberty in both modes, SPEF, timing reports in both modes

In func mode ``test_mode`` and ``scan_en`` are held at 0 and the four clocks run at their own
periods. In shift mode both are held at 1, every flip-flop is clocked from ``clk`` at 25 MHz as
``scan_clk``, and the other clock pads are held at 0. Setup and hold are signed off at the slow and
fast corners in both modes, with 5% on-chip variation.

What the views rest on
----------------------

The core's LEF and Liberty views are abstracts. Each Liberty view was written in a session with one
corner loaded, from an SDC without the slow library's driving cells, so the fast view carries fast
clock-to-output times. The two-lane views rest on the flow's single extraction, which it stores
under the three corner names. The derivative's core is extracted at each corner with the capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast, and each of its views rests on its own
corner's extraction. The views carry timing arcs and checks but no power. Anything you time at the
chip level on the abstract is therefore an estimate, and a power analysis on the abstract alone sees
the core draw no current.

The SPEF files come from the sign-off runs, which extract with the kit's RC rules and scale each
corner. Their names match the hand-off netlists. The flow's own ``6_final_CORNER.spef`` files are not
handed off. The density fill is drawn into the GDS after routing, so neither the SPEF files nor any
timing view includes it. Taken as grounded metal, which bounds the setup cost of the real floating
fill, the fill would leave release 1.2's cores +0.169 ns of setup slack at the slow corner and
release 2.1's core +0.011 ns, with one slew over the limit of the output FIFO's ``A_DIN[14]``. At
the fast corner every hold slack would stay at +0.075 ns or more, though grounded fill is no bound
for hold (``runs/fill_parasitics.rst``).

Every timing figure in ``timing/`` is measured on the full netlists of both levels, not on the
abstract. The kit's fast SRAM view is at -55 C while the cells and pads are at -40 C. At the fast
corner the SRAMs are therefore timed colder than the rest of the die, and the figures of paths into
or out of an SRAM are estimates. In release 1.2 the worst fast-corner hold path ends at an SRAM data
input.

Timing the chip on the core's views
-----------------------------------

You can time the chip with the core as an abstract, as the chip's sign-off run does. Use one session
for each mode and corner, because with several corners loaded the views mix their delays. In that
session:

1. Read the cell and pad Liberty of the corner (the table above) and the core's view of the mode,
   ``lib/fsc_core_CORNER.lib`` in func mode or ``lib/fsc_core_shift_CORNER.lib`` in shift mode. The
   SRAMs are inside the core's view.
2. Read ``netlist/fsc_chip.v`` and link ``fsc_chip``. The bond pads have no timing view and are kept
   as empty boxes.
3. Read ``spef/fsc_chip_CORNER.spef``.
4. Set the Tcl variable ``clock_tree_built`` to 1, then read ``sdc/fsc_chip_MODE.sdc``. The SDC
   propagates its clocks only when that variable is set.

To time chip and core flat, as ``timing/`` does, read the SRAM Liberty of the corner as well,
read ``netlist/fsc_core.v`` after the chip netlist, and read ``spef/fsc_core_CORNER.spef`` under the
instance ``u_core`` after the chip's SPEF. Read the other way round, the nets that cross the core's
pins keep only their chip part. Then take the core SDC's bounds between clocks, the
``set_max_delay`` and ``set_false_path`` lines from one clock to another, after the chip's SDC.
``scripts/flat_timing.tcl`` does exactly this.

Pad list
--------

``pads/fsc_chip_pads.csv`` has one row for each of the 71 pads. Both releases have the same pads in
the same order. The script reads each pad's cell and net from the chip RTL, its side and order from
the pad order, and its position and net from the routed DEF. It fails if any of these disagree, or if
a pad is placed out of its order.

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

The reports are written from one ``sta`` session per mode and corner. Each session reads the cells,
pads and SRAMs of its corner, the chip netlist with the core netlist below it, both levels'
parasitics, the chip's SDC of the mode and the core's bounds between its clocks. The 5% on-chip
variation and the clock uncertainties are in the SDC. A session stops if any loaded driver has no
parasitics.

``_setup.rpt`` and ``_hold.rpt`` give the worst slack, the total negative slack, the ten worst
endpoints of each path group and the three worst paths in full. ``_ports.rpt`` gives, for every
pad, the clock at the pad, the arrival at the pad from the launching clock edge and the setup and
hold slack. For an input the arrival is the external delay from the SDC, and for an output it is
the chip's clock-to-out into the 10 pF load. The worst path of each clock at the pads follows in
full.

In func mode the setup slack of ``host_data[7:0]`` in ``_ports.rpt`` is usually that of the 7.5 ns
bound to the first flop of a scan chain, not that of the host link. ``scan_en`` holds that path idle
in func mode. The ``Clock`` column still names ``host_clk``, the clock of the input delay.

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

The IR drop of both levels is computed at the typical corner, with the SRAMs' typical Liberty for
their power, so every IR figure is an estimate. The core's abstract carries no power, so the chip's
run counts the core with the power of the core's own sign-off run, as the chip run's notes say. That
is 95.7 mW for release 1.2, frozen and ECO design alike, and 130.5 mW for release 2.1 in the runs
below.

Status of the views
-------------------

The views of both releases were made by ``make -j 4 handoff-frozen handoff-eco`` and
``make -j 4 handoff-fsc3`` on 24 December 2026 between 07:53 and 08:20 UTC, in the working build
whose recorded runs ``runs/kit_decks.rst`` records (cores as on ``31c12b5``, chips laid out again
on ``a12a000``, runs on ``16d475f``). ``build/handoff/frozen``, ``build/handoff/eco`` and
``build/handoff/fsc3`` each hold 38 views and their ``SHA256SUMS``. The ECO's chip views come from
the chip rebuilt around the patched core, whose DEF is the frozen chip's. In those runs the three
cores give SIGNOFF PASS and the three chips SIGNOFF OPEN on the rows that ``signoff/pending``
lists. The flat timing and IR figures below equal those of the runs' own checks, but for release
2.1's func-mode setup slack at the fast corner: +2.217 ns here, +2.215 ns in the own check, which
times the sign-off run's netlist where the views time the netlist written from the chip's DEF; the
difference was not traced.

.. list-table:: Flat timing of both levels (``timing/``), ns
   :header-rows: 1

   * - Mode
     - Corner
     - Release 1.2 setup
     - Release 1.2 hold
     - Release 2.1 setup
     - Release 2.1 hold
   * - func
     - slow
     - +0.364
     - +0.205
     - +0.172
     - +0.366
   * - func
     - fast
     - +2.388
     - +0.045
     - +2.217
     - +0.120
   * - shift
     - slow
     - +17.835
     - +0.205
     - +16.469
     - +0.018
   * - shift
     - fast
     - +19.035
     - +0.045
     - +18.515
     - +0.098

Release 1.2's frozen and ECO databases give the same figures. In release 1.2 the worst func-mode
setup path runs from the host FIFO's macro to ``u_host_rx.capture_data[27]``, and the worst
fast-corner hold path in both modes ends at ``A_DIN[4]`` of ``u_stack_fetch.u_level_ram0``. In
release 2.1 the worst func-mode setup path runs from ``host_data[1]`` to the scan input of
``u_edge_decoder.span_stack[7]`` under the 7.5 ns bound, which ``scan_en`` holds idle in func mode,
and the worst func-mode hold path ends at ``u_output.blend_address[2]``. Its worst shift-mode hold
path runs from ``rst_n`` to the ring's reset synchronizer (``u_rst_ring.stable``).

.. list-table:: Static IR drop at the typical corner (``ir/``), percent of the supply
   :header-rows: 1

   * - Rail
     - Release 1.2 core
     - Release 1.2 chip
     - Release 1.2 both levels
     - Release 2.1 core
     - Release 2.1 chip
     - Release 2.1 both levels
   * - ``VDD``
     - 0.032
     - 0.648
     - 0.680
     - 0.032
     - 1.010
     - 1.043
   * - ``VSS``
     - 0.028
     - 0.848
     - 0.876
     - 0.036
     - 1.261
     - 1.297

Both levels together are held to 3% on each rail. Release 1.2's two databases give the same drop.

The four steps of "Timing the chip on the core's views" were run by hand on the views of 23
December 2026 (chips of ``31c12b5``), not on these, one ``sta`` session per database, mode and
corner, twelve in all. The chips' sign-off runs give the same worst slacks on both layouts. Each
gave the worst setup and hold
slack of the chip's sign-off run of that mode and corner, to three decimals of a nanosecond: for
release 1.2, +0.131 ns setup (func, slow) and +0.571 ns hold (shift, slow); for release 2.1,
+0.761 ns setup (func, slow) and +0.066 ns hold (shift, slow). Those sessions are not part of
``make handoff``.

Board
-----

The output pads drive 10 pF within the 12 ns clock-to-out of the engine video and the 20 ns of
``ring_out``. Keep the board load of each output at or below 10 pF, because the pads' own Liberty
limit is lower and the timing was closed on their tables up to that load.

``host_clk`` must be forwarded with the host data, so that the data meets 1.0 ns minimum and 4.0 ns
maximum input delay at the pads. The host synchronizes ``host_ready`` and must stop within 16 beats
of its falling edge. ``host_clk`` can stop between transfers, but it must run for at least two rising
edges after a beat before it stops, because the receiver needs those edges to pack the last word and
write it into the host FIFO. ``eng_stall`` is sampled on ``eng_clk`` with 9 ns setup and 2 ns hold
budgets. The four functional clocks may come from unrelated sources.

The die has 16 supply pads. Four IOVDD/IOVSS pairs sit among the engine outputs on the north side,
and each side has one core VDD/VSS pair. Connect every supply pad. The pad list gives the position
of each one.

Bring-up
--------

1. Hold ``rst_n`` low while the clocks start, then release it. ``test_mode`` and ``scan_en`` stay
   low.
2. The ring leaves reset on the second rising edge of ``ring_clk`` after ``rst_n`` rises, so start
   shifting from the third. Shift a 56-bit ring frame with ``LINE_WIDTH``, ``PAGE_COLOR`` and
   ``CTRL`` = 0, wait 16 ``ring_clk`` cycles, then shift a frame with ``CTRL.resume`` set and wait
   again. ``STATUS.resync`` reads 0 and ``host_ready`` rises.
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
listed by the flow in ``scan_chains.rpt`` of the core's reports, under
``build/core/reports/ihp-sg13g2/fsc_core/base`` for release 1.2 and
``build/fsc3_core/reports/ihp-sg13g2/fsc_core/base`` for release 2.1. Shift at
25 MHz or slower with ``rst_n`` held high.
