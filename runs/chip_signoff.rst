Chip sign-off
=============

The first whole run of ``fsc_chip`` judged the chip built around the signed-off core (flow run 4),
with the configuration of commit ``c99cbff``. It found five faults, four of them in the chip's own
configuration and constraints.

.. code-block:: text

   FAIL  crossings  reset/rst_n: rst_n reaches u_core.rst_n, which is no flip-flop
   FAIL  slack      setup/func/slow_1p08V_125C: -5.1138 ns, host_data[1] to u_core/host_data[1];
                    8 of 21 endpoints miss
   FAIL  constrained  input_delay/shift: eng_clk, host_clk, ring_clk have no set_input_delay
   FAIL  clocks     tree/shift: shift: no clock reaches a register
   FAIL  routing    top_layer: 55 nets above Metal5: clk on TopMetal2 at 105.000 744.000 um, ...
   ERROR lvs        inside/fsc_core: nothing shows that this macro is clean

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix, and the run that shows it
   * - crossings, reset
     - At the chip, ``rst_n`` runs from its pad into the core and meets no flip-flop.
     - Listed as passed to the core, whose own run holds it to the synchronizers; crossings pass.
   * - slack
     - The eight failing endpoints are ``host_data[7:0]``, the scan chain heads. The core's view
       keeps their arcs into the first flop of each chain on ``clk``, and drops the core's own
       crossing bound, so the chip timed them as a synchronous path.
     - Bounded as a crossing at the chip, and listed as one; slack passes at every corner.
   * - constrained, shift
     - The core's view takes the functional clocks as clock pins, and nothing drove them in shift.
     - The tester holds them low by case analysis; constrained passes.
   * - clocks, shift
     - The core's views are written in func mode, so the chip sees no register in shift.
     - Open. Shift timing is met inside the core and in flat timing across both levels.
   * - routing, top layer
     - The chip's ports are its bond pads on TopMetal2, which the command counts as signal nets.
     - Open, as a fault of the command. ``scripts/check_signal_layers.py`` finds every signal wire
       on Metal1 to Metal5.
   * - lvs, inside the core
     - The core's own run had not finished when the chip's reached it.
     - Once the core gave SIGNOFF PASS on the same GDS, LVS passed with 24 of 24 items and levels
       passed.

The checks named in the last column were rerun after the fixes with ``--only`` into folders of
their own. These passed in the first whole run: lock, size, structure, equiv, rtl, antenna,
placement, grid, parasitics, electrical (with each output pad's outside pin held to its table
range at the board's 10 pF), corners, exceptions, sdc, design, macros, bench, power, ir (0.42% of
drop on each rail) and coverage.

Flat timing across both levels (``make signoff-flat-timing``), with both levels' final netlists and
parasitics, met setup by 0.384 ns and hold by 0.037 ns in func mode, and setup by 17.7 ns and hold
by 0.037 ns in shift mode.

The whole run's DRC check runs the kit's extra rules on the whole chip, because the chip level has
under 10,000 cells of its own. It had not finished after an hour, so the chip's DRC is unchecked
but for density. The chip flow's own density run (``run_drc.py --density_only``) failed.

.. code-block:: text

   Violated rules are : {'M4Fil.h', 'M5Fil.h', 'M2Fil.h', 'M2.j', 'M3Fil.h'}
   M2.j     global Metal2 density under 35%                       1 marker
   M2Fil.h  Metal2 and fill under 25% in an 800 um window           15 markers
   M3Fil.h, M4Fil.h, M5Fil.h  the same on Metal3 to Metal5          20 markers

With the stand-in core, whose area was all fill, every density rule passed. With the real core the
failing windows lie over the core. The fill keeps 0.6 um from every wire and places squares of
2.8 to 3.0 um at a 4.2 um pitch, which rarely fit between the core's routed tracks. The next step is
smaller fill shapes over the core, or fill written into the core's own layout.

A second fill pass of 1 um squares at a 1.6 um pitch, kept 0.42 um from the first pass and 0.6 um
from the wires (the kit's smallest fill width and spacing), was added to ``flow/chip/fill.py``. Run
on the chip GDS above, it cleared Metal4 and Metal5 and left 14 markers.

.. list-table::
   :header-rows: 1

   * - Rule
     - Coarse fill only
     - With the fine pass
   * - M2.j (global Metal2, at least 35%)
     - 1
     - 1 (28%)
   * - M2Fil.h (800 um windows, at least 25%)
     - 15
     - 8 (about 23%)
   * - M3Fil.h
     - 7
     - 5
   * - M4Fil.h, M5Fil.h
     - 13
     - 0

Second round
------------

A sign-off DRC run of the chip (``--only drc``, eight cores, 23 minutes) on the chip GDS then in the
build folder counted 36 density markers, the same as the coarse fill alone above, so the 14 of the
fine pass could not be reproduced. That run judged every other rule of the kit's main and extra
decks, with the core as a black box, and found three more faults.

.. code-block:: text

   fail rule/GFil.j: 115960 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
   fail rule/NW.b1: 230 of 'Min. PWell width between NWell regions (different net) is 1.8 um'
        at (3783.37, 1179.91) ...; NBL.c 163 and NBL.d 164 at the same place
   fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
   fail rule/Slt.c.TM2: 6, at the joints from the ring to the supply pads

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - GFil.j
     - The chip's GatPoly fill squares ended flush with their Activ squares.
     - They reach 0.3 um past the Activ square at both ends.
   * - NW.b1, NBL.c, NBL.d
     - The chip's rows stopped 1 um from the core, whose edge cells and memories bring n-well and
       buried n-layer to its outline.
     - The rows stop 4 um from the core.
   * - Slt.c.TM1, Slt.c.TM2
     - Each joint from the ring to a supply pad was 60 um wide.
     - Each joint is split into pieces of at most 28 um, 5 um apart.
   * - density
     - The core's logic band and the I/O cells held too little Metal2 to Metal5.
     - The core fills its own layout and the chip fills Metal2 inside the I/O cells
       (``runs/density_fill.rst``).
   * - clocks, shift
     - The core's views were written in func mode only.
     - The core's flow writes shift-mode views at the slow and fast corners, and the chip's
       configuration gives the shift mode corners of its own that load them.
   * - mutants
     - The chip's draw left five of 30 mutants alive (25 caught, 83.3% against 26 of 30). Two of
       them changed only the cache's speed and one the host FIFO's ready threshold.
     - The cache run checks the time of lines served from the cache, and the stalls run checks
       ``host_ready`` at 240 and 248 words in the host FIFO: 27 of 30 and 20 of 20 caught
       (``--only mutants``).

The whole run of the chip on those fixes (six cores) passed every DRC rule with the core judged in
its own passing run. Its DRC took 23 minutes, and ``patience = 2`` in ``signoff/fsc_chip.toml``
allows for twice the command's time-outs. The chip's IR drop there is 0.85% on VDD and 1.11% on
VSS, against 0.42% in the first round, because the chip's run now counts the core with the power
of its own run. The record of the ``make signoff`` run gives the final figures.
