Chip mutant survivors
=====================

The chip's mutants check draws 30 mutants over the whole design and 20 more in control logic. On
release 1.0 the chip bench caught 27 of the 30 and all 20, for both ``fsc_chip`` and
``fsc_chip_eco``. This record covers the three survivors, the test-mode bench that now catches one
of them, and why the other two are still alive.

.. code-block:: text

   signoff run signoff/fsc_chip.toml --only design,bench,mutants -j 4
   note: survivor 1 (all): rtl/fsc_clock_mux.v:11: u_core.u_host_rx.gen_write_sync[0].u_sync.clk
         inverted at pin A1 of u_core.u_host_clk_mux.u_cell
   note: survivor 7 (all): rtl/fsc_sram_1p_256x64.v:15: u_core.u_image_fetch.read_pending stuck at 1
         in 'en & ~we', in the logic of u_core.u_image_fetch.u_image_ram1.read_enable
   note: survivor 27 (all): rtl/fsc_lane.v:668: bit 3 of a constant inverted in
         '{2'b00, l1_ss_room} + {2'b00, l1_luma_target, 8'd0}', in the logic of
         u_core.gen_lane[0].u_lane.l1_high_bound (Yosys's $add, pin B, bit 3 of 16)

The ECO chip's draw is the same, with the same three survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen at the ports
     - Outcome
   * - 1
     - ``clk`` inverted at the test input of the host clock mux (``A1`` of ``u_core.u_host_clk_mux``)
     - with ``test_mode`` at 1 only
     - caught by the test-mode bench
   * - 7
     - ``A_REN`` of ``u_image_ram1`` also high on every write to that bank
     - never
     - survives
   * - 27
     - 8 added to the SetSat bound ``l1_high_bound`` of lane 0
     - never
     - survives, equivalence not decided

Test mode: mutant 1
-------------------

The chip bench holds ``test_mode`` at 0, where each clock mux passes its functional clock and the
mutated input is unused. With ``test_mode`` at 1 the host domain ran on the falling edge of ``clk``
instead of the rising edge.

``tests/fsc_test_mode_tb.sv`` is a bench of its own, run as an extra bench of both chip
configurations (``fsc_test_mode_tb``, run ``test=test_mode``). It holds ``test_mode`` at 1 and
``scan_en`` at 0 and keeps ``host_clk``, ``eng_clk`` and ``ring_clk`` running at their own periods
and phases, so every domain must take ``clk`` through its mux. Every input changes a tenth of a
period after a rising edge of ``clk``. The bench resets the die, writes the ring with resume and
reads the frame back, waits for ``host_ready``, and sends a band of three 48-pixel lines with an
image level, a multiply and a saturation level through the host link. The engine outputs are taken
on ``clk`` with random stalls and compared with the reference model in bits 23 to 8, since bits 7
to 0 carry the scan chain tails in test mode. The status read at the end must show one band and
no flag. Throughout the run, no output may move from a quarter period after a rising edge of
``clk`` until just before the next one, and ``host_ready``, ``ring_out`` and ``eng_valid`` must
each change at least once.

The run takes 7 us of simulated time and under 0.1 s. It passes on ``rtl/`` and on the patched
sources in ``build/eco/src``, with seeds 1 to 8. Mutant 1 fails it on the first rise of
``host_ready``:

.. code-block:: text

   ERROR: outputs moved between rising edges of clk: host_ready 0 to 1, ring_out 0 to 0,
          eng_valid 0 to 0, eng_data 000000 to 000000
   BENCH FAIL: test test_mode, 1 errors

Image memory read enable: mutant 7
----------------------------------

The wrapper drives ``A_REN`` with ``en & ~we``, which equals ``read_pending`` at both image banks.
The mutant drives it with ``en`` alone, so a write to bank 1 also asserts ``A_REN``. The kit's
model then writes through, and ``A_DOUT`` shows the written word instead of the last word read.
The memory is never enabled while idle, so ``A_REN`` stays low there.

No output can show this. ``A_DOUT`` is registered into ``bank1_q`` one edge after each read, and
no write can land on the edge of a read, because ``img_wr_ready`` is low while ``read_pending`` is
high. The stack fetch carries the image flag of each level alongside its read, and a lane takes
the image pixels only in the cycle that its read delivers them. Levels that an abort catches in
flight are dropped at the output by their epoch. A write-through word therefore reaches
``bank1_q`` only in cycles whose pixels no lane uses, and no bench can catch the mutant.

The equivalence tool was not run on it. It compares the input pins of every black box in every
frame, so a changed ``A_REN`` at ``u_image_ram1.u_macro`` is a difference by its own definition.
A proof would need the image memories modelled as logic and an invariant that ties the level
pipeline to the read pipeline.

SetSat bound: mutant 27
-----------------------

The mutant adds 8 to ``l1_high_bound``, the bound of the SetSat clip test against 255. In SetSat
mode the unmutated lane sets ``l2_clip_high`` exactly when the luminosity target plus
``l2_above_sel`` is above 255. The mutant also sets it when the two add up to exactly 255 and the
low byte of the weighted sum of the SetSat triple lies between 128 and 135. The clip factor's
numerator (255 minus the target) then equals its denominator (``l3_above``, at least 1 in every
such case), so the factor is 255, ``mul255(x, 255)`` returns x, and the clipped channels equal the
unclipped ones. The argument needs a valid channel order. With two channels at one position the
weighted sum can pass 256 times the top value, and the pixels do differ, but every order in the
lane comes from the rank function one to three stages earlier. A C model of the lane's arithmetic
from ``l2`` to ``l4``, run over every top value, product, target and valid order, found the clip
decision flipped in 6,168 cases and no changed channel. It was a scratch check and is not kept.

``tools/lane_equiv.mk`` holds the proof job. ``make lane-equiv`` patches a copy of the lane with
``tests/cases/lane_setsat_high_bound.patch``, which ``tests/cases/make_lane_setsat_patches.py``
writes, synthesizes the patched lane, proves that netlist equal to the patched RTL, and then
compares it with the unpatched RTL. ``make lane-equiv-case`` runs the same steps on
``lane_setsat_high_bound_wrong.patch``, which takes 32768 instead of 65536 from the bound, and
passes only when the tool finds that lane different.

.. list-table::
   :header-rows: 1

   * - Command
     - Comparison
     - Result
     - Time
   * - ``make lane-equiv``
     - patched netlist against patched RTL
     - equal (exit 0)
     - 7 s
   * - ``make lane-equiv``
     - patched netlist against unpatched RTL
     - no answer (exit 2), budget used up
     - 789 s
   * - ``make lane-equiv-case``
     - wrong netlist against unpatched RTL
     - different at ``out_rgba[10]`` (exit 1)
     - 60 s

The equivalence tool did not decide the mutant, so it is not proved and ``make lane-equiv`` fails
(``LANE EQUIV FAIL``). It found no relation between
the registers of the two lanes, and no run in which their outputs part. The tool looks for
registers that are equal in both designs. Here ``l2_high_bound`` holds 8 more in the patched lane,
and ``l3_clip_high`` and ``l4_clip`` differ in the cases above, so only an invariant over four
pipeline stages, and over the channel order, shows the outputs equal. Two more settings gave no
answer either: registers without a reset starting as the tool chooses after the reset (850 s),
and a comparison that ignores the first eight cycles (490 s). The first whole run kept six cores
busy, although it was asked for four threads, so the make include now pins every step to cores 0
to 3. ``tools/lane_equiv.mk`` gives the settings.

Mutants before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - All, before
     - All, after
     - Control, before and after
     - Mutants check time, before and after
   * - ``fsc_chip``
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 20 of 20
     - 238 s and 222 s
   * - ``fsc_chip_eco``
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 20 of 20
     - 210 s and 236 s

Each run was ``signoff run CONFIG --only design,bench,mutants -j 4``, with ``make eco-src`` before
the ECO runs, and passed its design, bench and mutants checks. The ECO configuration's "before" run
read a copy of ``signoff/fsc_chip_eco.toml`` without the extra bench. Both "after" runs note that
the design's own bench alone still catches 90%, which is the figure that binds at a release,
because an extra bench does not count there.

Not run here: coverage and gate-level simulation with the extra bench, and any scan shift, which
needs the stitched netlist and is covered by ``make signoff-scan-shift``. Mutants 7 and 27 remain
survivors, and the bars (26 of 30 and 14 of 20) pass without them.
