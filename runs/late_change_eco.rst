Late change: cache invalidate on record writes, as an ECO
=========================================================

The late change makes a host write to a level record clear the result cache (specification, "Late
change"). It is built as an ECO on the frozen routed core, from ``eco/rtl.patch`` and
``eco/tb.patch``, which ``make eco-src`` applies to a copy of ``rtl/`` and ``tb/``. The frozen
design's RTL and scripts are unchanged, and ``make core-final`` still rebuilds its database.

Test first
----------

The ECO bench's ``cache_invalidate`` run runs the ``cache`` scenario, powers the die up again, and
then caches flat stack 10 (records 10 to 13), rewrites record 12 in mid-band, rewrites it again
behind groups of stack 10 that are in the lanes, and writes records during a clear sweep that is
already running. Every span of stack 10 that starts after the write's margin must show the new
colour.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``cache_invalidate``, seeds 1 to 20
     - The other eleven runs
   * - frozen
     - fails on every seed, 870 to 950 stale pixels (``ENGINE ERROR: stale colour band 3 line 7 x 90:
       got 915a4c from before a record write, expected bc28ce``)
     - pass
   * - patched
     - passes on every seed
     - pass

The margin is the bench's own: the old colour is accepted in the line that the write lands in, up
to the write, and in the next 16 spans. The patched RTL looked up at most five spans ahead. The
run sees the pins only, so it does not show on its own that a fill of the old colour is dropped
rather than swept.

The change
----------

Record writes, lookups, fills and the sweep all run on ``clk``. The patch adds no register. A
record write restarts the clear sweep, forces a miss on a lookup in its own cycle, drops the
pending fill, and clears the flat flag of every group in flight. Bits 31:26 of the cache word were
kept free for the change and are not needed: with the flat flags cleared, no fill of a colour from
before the write can land after the sweep.

The ECO (``flow/core/late_eco.tcl``, ``make core-late-eco``) works on the frozen routed database.
It decodes each level memory's write with a NAND beside the memory's pins, joins the two at the
stack fetch, and puts an AND or OR gate in front of the D pin of each register whose next state
the patch changes: the sweep's active flag and index, the forced miss, the pending fill and the six
slot flags. The gates go beside the registers that they feed. The spare region beside
``u_cache_ram`` stays empty, since the registers sit about 1,000 um from the cache macro. Every
other cell is locked while the new ones are legalized, and only the touched nets are routed again.
The layout is then filled and streamed as for the frozen core, and the chip is rebuilt around it
with its die, pads and placement unchanged.

A first version of the ECO decoded both memories' enables in one gate at the stack fetch, which put
a long branch on the north memory's ``A_WEN`` and ``A_MEN`` (2.0 ns of slew against 0.6 ns) and
gave one repeater eleven loads against eight. The sign-off run's ``electrical`` check failed on
both, and the decode was split as above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen core
     - ECO core
   * - cells added, removed, resized, moved
     - 
     - 30, 0, 0, 0
   * - nets routed again
     - 
     - 67 (sign-off count; the flow routed 57)
   * - instance difference
     - 
     - 0.043% (limit 2%)
   * - setup slack, slow corner, func
     - +0.384 ns
     - +0.385 ns
   * - hold slack, fast corner, func
     - +0.037 ns
     - +0.038 ns
   * - power, workload
     - 118.2 mW
     - 118.3 mW
   * - IR drop, core grid
     - 0.044%
     - 0.044%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100% (drawn from the patched RTL)
   * - equivalence with the resynthesized patched RTL
     -
     - proved (``equiv``, 6 of 6)

The thinnest hold margin at the fast corner is 37 ps in both sign-off runs, on the path from
``u_parser.rec_wr_data[47]`` to ``A_DIN[47]`` of ``u_level_ram1`` (0.0370 ns frozen, 0.0375 ns ECO,
in func and shift mode), an estimate, since the kit's fast SRAM view is characterized at -55 C. The
removal check into ``u_host_rx.write_gray[1]`` that an earlier run gave as the thinnest is 0.213 ns
at the fast corner in both. Fill is in the GDS only, so it changes no extracted delay, and the ECO
does not touch either path.
