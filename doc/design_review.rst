Humenne-FSC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was shown with a failing case. A second reading of the plan against the
requirements added the cases in the second table. The last column names the bench run, sign-off
check or layout run that covers each finding, as the bench and runs record it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A depth-7 group followed by three-pixel depth-1 spans: a buffer taken at finish fills with younger groups and the old group never retires.
     - high
     - Output positions reserved in issue order; issue stops when the window is full; the output FIFO is the reorder store with a commit pointer over written pixels.
     - bench run ``deep_group``
   * - 2
     - One image window for two image levels on a 4,800-pixel line: groups wait for image B while the window is full of image A.
     - high
     - One 512-pixel ring for each image level; the host alternates chunks of at most 256 pixels over the same x range; pixels freed behind the commit position.
     - bench run ``wide_images`` (half and full resolution, line over 1,024 pixels)
   * - 3
     - Two RGBA half-resolution images use the whole link, and a figure taken over lane time hides it.
     - high
     - Packed RGB images; link budget in the specification; throughput measured at the output FIFO over elapsed core time.
     - bench run ``workload``, figure ``bench_mpx_per_s``
   * - 4
     - Cache valid bits are random after reset; band 2 hits band 1's colours.
     - high
     - Clear sweep after every core reset and at every band start; lookups miss until it ends.
     - bench run ``cache`` (two bands reusing stack indices); four-state simulation after reset
   * - 5
     - The late change loses to a fill in flight and leaves a stale colour valid.
     - high
     - Six cache bits kept free; fills whose records were read before the write are dropped; spare region beside the cache.
     - late-change ECO bench run (after freeze)
   * - 6
     - Spans of 4, 7 and 10 pixels at depth 7 run below 50 Mpx/s.
     - medium
     - Group-fullness condition stated in the specification; the workload meets it.
     - bench runs ``short_spans`` and ``workload``
   * - 7
     - A core soft reset clears its own handshake, so the acknowledge is cut short.
     - high
     - Shadows and handshakes reset by ``rst_n`` only; soft reset enters the domain's synchronizer asynchronously; 16 ``ring_clk`` cycles of wait stated.
     - bench runs ``core_reset``, ``host_reset``, ``engine_reset``
   * - 8
     - A core reset resets the host FIFO on one side only; words are lost or repeated and payload is decoded as commands.
     - high
     - Each FIFO side is reset by its own domain and cleared synchronously while the other side's domain is held; ``host_ready`` held low; receiver held until resume; ``STATUS.resync``.
     - bench runs ``pin_reset``, ``core_reset``, ``host_reset``, ``engine_reset``
   * - 9
     - A chain through a reset synchronizer resets the core in mid-shift.
     - high
     - ``test_mode`` bypasses every reset synchronizer and soft reset; crossing entries for shift mode.
     - scan shift simulation; sign-off crossings check in shift mode
   * - 10
     - Three unshared lanes reach 34,000 cells alone.
     - high
     - Multipliers and tables shared; ``LANES`` set at first synthesis; throughput scales with ``LANES / 3``.
     - first synthesis cell count by unit (runs/)
   * - 11
     - Host and engine pins facing a macro row have no routing access.
     - high
     - Host and engine pins in a channel of about 150 um in the middle of each row.
     - core placement and global route; floorplan check in CI
   * - 12
     - Output pads over their capacitance limit at 10 pF.
     - high
     - Output pads' outside pins listed with the board load as reason, held to their table range.
     - chip sign-off electrical check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The published output pointer jumps by many positions when an old group completes a contiguous region, so two Gray bits change in one cycle and the engine side can read a wrong pointer.
     - high
     - The contiguous-written position stays inside the core clock; the published pointer follows it one position per cycle and is registered as Gray code before the crossing.
     - assertion in the output unit that the published pointer changes one Gray bit per cycle at most, checked in every bench run
   * - 14
     - A soft reset of one domain asynchronously clears FIFO flip-flops that the other domain's running logic samples.
     - high
     - A ring update runs in two phases: the first clears every FIFO side that faces the domain to be reset, synchronously in its own clock; the second loads the soft reset. No side samples a pointer that a reset is changing, and no asynchronously asserted reset is sampled as data.
     - bench runs ``core_reset``, ``host_reset``, ``engine_reset``
   * - 15
     - A record write invalidates only the entry of the written address, but stacks that start earlier and reach the record stay valid.
     - high
     - The late change restarts the whole clear sweep on each record write, and drops fills read before the write.
     - ECO bench run ``cache_invalidate``, which runs the ``cache`` scenario and then, after a second power-up, rewrites record 12 of flat stack 10 while its colour is cached, behind stack 10 groups in the lanes, behind ``BAND_START`` and twice back to back. It fails on the frozen RTL with 870 to 950 pixels of a stale colour and passes with the ECO patch, seeds 1 to 20 on both.
   * - 16
     - After a reset an odd number of beats is dropped, so the packer joins half-words, and an image word can look like a band start.
     - high
     - After a reset the receiver drops every beat and clears the packer until the host writes resume through the ring; the parser decodes every command after that, with no search for a band start.
     - bench runs ``pin_reset``, ``host_reset``
   * - 17
     - Edges that cross inside a band give a span of negative length.
     - high
     - Each span starts at the largest x reached so far on the line, and an edge at or left of it emits nothing; specified, with the host advised to split bands where regions exchange order.
     - bench run with crossing edges (``smoke``)
   * - 18
     - A line that meets the 88% average still empties the output FIFO when its short spans cluster.
     - medium
     - A running condition over every run of groups, a line starts only when the FIFO is full or holds the line's end, and an underrun status bit.
     - bench run ``short_spans``

Three-lane derivative
---------------------

The derivative's plan was reviewed once against the requirements, the whole plan, the derivative's
locked limits and the two-lane release's specification and bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The two-lane release's workload figure is the mean line period at the engine, whose clock is 20 ns, so a three-lane core can show at most 50.000 Mpx/s, and one engine wait fails a bar of 50.
     - high
     - The derivative's bench patch prints the figure on the core side, keeps the engine-side rate in the log and fails on any engine wait with three lanes.
     - bench run ``workload`` with ``+lanes=3`` (56.176 core side, 50.000 at the engine, no wait), seeds 1 to 20 in ``runs/fsc3_workload_seeds.rst``, the gate simulation of the whole ``fsc3_core`` run, and the goal ``bench_mpx_per_s``
   * - D2
     - With three lanes about 22 FIFO positions are always reserved and not committed, so a line of 240 or 1,200 pixels starts 11 to 23 engine cycles late.
     - high
     - A line starts at its last pixel or at 200 committed words, derived from the group latency in the specification.
     - bench runs ``line_start`` with ``+width=240`` and ``+width=1200`` and the workload's 240- and 1,200-pixel bands, engine never stalled: 143 and 112 waits between lines on the old rule, none on the new
   * - D3
     - A spare flip-flop in no chain breaks full scan and the chain count.
     - medium
     - Spare flip-flops are scan flip-flops with D tied, stitched into the eight chains and counted in their balance.
     - the floorplan check's scan items on the derivative's placement (9,201 flip-flops, chains of 1,150 and 1,151), and the scan shift run through every chain of ``fsc3_core``
   * - D4
     - The ``cells`` limit of 168,000 is twice the planned 84,000, and the size check allows 1.5 times the setting.
     - low
     - Kept as the convention of both releases; the specification gives the planned size and the measured count.
     - the ``size`` check of ``fsc3_core`` and the first synthesis of 82,217 cells (``runs/fsc3_first_pass.rst``)

