Humenne-FSC interface
=====================

This is what you see at the ports and registers of ``fsc_chip``, and what happens wherever two
requests meet on one address or resource. ``fsc_core`` has the same ports. Behaviour, formats and
arithmetic are in the specification (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - resets the whole die while low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the scan chains on the link and video pins and the test clocks
   * - ``scan_en``
     - in
     - 1
     - static in func mode
     - 1 shifts the chains
   * - ``host_clk``
     - in
     - 1
     -
     - host clock, 100 MHz, forwarded with the data
   * - ``host_valid``
     - in
     - 1
     - ``host_clk``
     - a beat is on ``host_data``
   * - ``host_data``
     - in
     - 16
     - ``host_clk``
     - link beat; bits 7 to 0 are the scan chain inputs in test mode
   * - ``host_ready``
     - out
     - 1
     - ``host_clk``
     - high while the host FIFO has 16 or more free words and the receiver is not held
   * - ``eng_clk``
     - in
     - 1
     -
     - engine pixel clock, 50 MHz
   * - ``eng_stall``
     - in
     - 1
     - ``eng_clk``
     - the engine refuses the pixel on this edge
   * - ``eng_valid``
     - out
     - 1
     - ``eng_clk``
     - a pixel is on ``eng_data``
   * - ``eng_sol``
     - out
     - 1
     - ``eng_clk``
     - the pixel is the first of a line
   * - ``eng_data``
     - out
     - 24
     - ``eng_clk``
     - pixel ``{R, G, B}``; bits 7 to 0 are the scan chain outputs in test mode
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 25 MHz
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     - shift while high; the first low edge starts an update
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data into bit 0 of the frame
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - bit 55 of the frame, registered

Transfers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - A transfer happens
     - Notes
   * - host link
     - on a ``host_clk`` rising edge with ``host_valid`` = 1
     - ``host_ready`` is advisory; the host stops within 16 beats of its fall; a beat into a full FIFO is dropped and sets ``STATUS.overflow``; every beat is dropped while the receiver is held
   * - engine video
     - on an ``eng_clk`` rising edge with ``eng_valid`` = 1 and ``eng_stall`` = 0
     - once ``eng_valid`` = 1, ``eng_valid``, ``eng_sol`` and ``eng_data`` hold until an edge with ``eng_stall`` = 0 takes the pixel; ``eng_valid`` may rise while ``eng_stall`` = 1
   * - ring
     - on a ``ring_clk`` rising edge with ``ring_en`` = 1
     - wait 16 ``ring_clk`` cycles after ``ring_en`` falls before shifting again

Ring frame
----------

The frame is ``{STATUS, PAGE_COLOR, LINE_WIDTH, CTRL}``, 56 bits, with ``STATUS[7]`` in bit 55.
Written fields read back as written after an update. ``STATUS`` is read-only; what you shift into
it is ignored.

.. list-table::
   :header-rows: 1

   * - Field
     - Frame bits
     - Reset
     - Domain
     - Description
   * - ``CTRL[0]`` core_soft_reset
     - 0
     - 0
     - ``clk``
     - holds the core domain in reset while 1
   * - ``CTRL[1]`` host_soft_reset
     - 1
     - 0
     - ``host_clk``
     - holds the host domain in reset while 1
   * - ``CTRL[2]`` eng_soft_reset
     - 2
     - 0
     - ``eng_clk``
     - holds the engine domain in reset while 1
   * - ``CTRL[3]`` resume
     - 3
     - 0
     - ``clk``
     - each update with this bit at 1 releases the receiver after a reset
   * - ``CTRL[4]`` clear_status
     - 4
     - 0
     - all
     - each update with this bit at 1 clears ``STATUS.overflow`` and ``STATUS.underrun``
   * - ``CTRL[7:5]``
     - 7:5
     - 0
     -
     - reserved
   * - ``LINE_WIDTH``
     - 23:8
     - 0
     - ``clk``
     - pixels a line, 1 to 8191 in bits 12 to 0; read at ``BAND_START``
   * - ``PAGE_COLOR``
     - 47:24
     - 0
     - ``clk``
     - page colour ``{R, G, B}``; read at ``BAND_START``
   * - ``STATUS[0]`` resync
     - 48
     - 1
     - ``clk``
     - a reset has abandoned the band; write resume and send it again
   * - ``STATUS[1]`` overflow
     - 49
     - 0
     - ``host_clk``
     - sticky; a beat was dropped because the host FIFO was full
   * - ``STATUS[2]`` underrun
     - 50
     - 0
     - ``eng_clk``
     - sticky; ``eng_valid`` fell inside a line
   * - ``STATUS[3]`` band_busy
     - 51
     - 0
     - ``clk``
     - a band is in progress
   * - ``STATUS[7:4]`` band_count
     - 55:52
     - 0
     - ``clk``
     - bands completed since ``rst_n`` or the last core soft reset, modulo 16

Shared resources
----------------

Where two requests can meet, the outcome is fixed as below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - edge SRAMs
     - ``EDGE_WRITE`` during a band against the edge walk
     - The write waits for a free cycle of its bank. The write, and every command behind it, can wait until the band has completed. Which line first uses the new edge is free, so write edges between bands.
   * - level SRAMs
     - ``RECORD_WRITE`` during a band against the stack fetch
     - The write waits for a free cycle of its bank. A group whose read of that record comes after the write composites the new record; one that read it before keeps the old one. Frozen design: a cached colour is not changed. ECO design: the write clears the whole result cache. A lookup requested in the write's cycle or later misses until the restarted clear sweep ends 256 cycles later, no group started before the write fills the cache, and a span whose lookup was requested before the write keeps the colour it was given (Late change in :doc:`specification`).
   * - result cache
     - fill against lookup of the same entry
     - The order is free; both give the same pixels, because a fill writes the colour the lanes computed.
   * - result cache
     - clear sweep against lookup and fill
     - The sweep goes first. Lookups miss and fills are dropped until it ends.
   * - image rings
     - ring full against ``IMAGE`` pixels
     - The parser waits, and the host FIFO fills until ``host_ready`` falls. No pixel is lost.
   * - image rings
     - ring empty against a group that needs a pixel
     - The group and every later group wait. Groups already issued go on.
   * - host FIFO
     - full against a beat
     - The beat is dropped and ``STATUS.overflow`` is set.
   * - host FIFO
     - empty against the parser
     - The parser waits.
   * - output FIFO
     - no free position against a group
     - The group and every later group wait until the engine has taken the position 256 pixels back.
   * - output FIFO
     - empty inside a line against the engine
     - ``eng_valid`` falls until the next pixel is committed, and ``STATUS.underrun`` is set.
   * - ring update
     - against traffic in any domain
     - The new ``LINE_WIDTH`` and ``PAGE_COLOR`` take effect at the next ``BAND_START``; a running band is not affected. A soft reset takes effect in the second phase of the update, after the FIFO sides that face its domain have been cleared in the first.
   * - ring update
     - against shifting
     - Shifts during an update are ignored; wait 16 ``ring_clk`` cycles.
   * - output FIFO
     - host soft reset against pixels of the abandoned band
     - Pixels committed before the abort reach the engine. The band's last line can be short, and the next band's first line follows with ``eng_sol``.
   * - ``BAND_START``
     - against a band in progress
     - The command waits until the band has completed.
