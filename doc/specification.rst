Humenne-FSC specification
=========================

Humenne-FSC composites fillmap bands into contone RGB for a printer's screening engine. The
controller streams each band's edge-coded tiles over a 16-bit source-synchronous link. The die
decodes the edges of every line into spans, looks up each span's stack of fill levels, composites
the stack with Porter-Duff operators and blend modes on 8-bit premultiplied RGBA, lays the result on
the page colour and sends it to the engine one pixel per engine clock.

The die is ``fsc_chip`` in IHP SG13G2. It holds the pad ring and one hardened partition,
``fsc_core`` (instance ``u_core``), which contains all of the logic and all nine SRAMs. Port, clock
and mode names are the same at both levels.

The port and register tables, and the outcome wherever two requests meet on one resource, are in
the interface description (:doc:`interface`).

Normal operation
----------------

You drive a band in this order:

1. After every reset, write the ring frame with ``LINE_WIDTH``, ``PAGE_COLOR`` and ``CTRL.resume``
   set to 1. The receiver accepts no beat before that.
2. Load the edge table with ``EDGE_WRITE`` and the level records with ``RECORD_WRITE``.
3. Send ``BAND_START``. It names the number of lines and edges and which image rings are used.
4. Stream the image rows with ``IMAGE`` commands while the lanes run.
5. Send ``BAND_END``. The die reads no further command until every pixel of the band has been
   composited and queued for the engine, so the table loads for the next band can follow at once.

Every line of the band is covered by spans from x = 0 to ``LINE_WIDTH - 1`` and reaches the engine
in raster order, with ``eng_sol`` on its first pixel. ``eng_valid`` may fall between lines, never
inside one while the throughput conditions below hold.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 7.518 ns (133 MHz)
     - host FIFO read side to output FIFO write side
   * - ``host_clk``
     - ``host_clk``, forwarded by the host
     - 10.0 ns
     - link capture, host FIFO write side
   * - ``eng_clk``
     - ``eng_clk``
     - 20.0 ns
     - output FIFO read side, engine outputs
   * - ``ring_clk``
     - ``ring_clk``
     - 40.0 ns
     - configuration ring
   * - ``scan_clk``
     - ``clk``
     - 40.0 ns, shift mode only
     - every flip-flop

The four functional clocks are asynchronous to each other. In ``func`` mode ``test_mode`` and
``scan_en`` are 0. In ``shift`` mode both are 1, a test clock mux in front of each of ``host_clk``,
``eng_clk`` and ``ring_clk`` selects ``clk``, and only ``scan_clk`` exists.

Host link
---------

A beat is taken on a rising edge of ``host_clk`` with ``host_valid`` high. Two beats form one
32-bit word, and the first beat carries bits 31 to 16. ``host_ready`` is low while fewer than 16
words are free in the 256-word host FIFO, and while the receiver is held after a reset. The host
synchronizes ``host_ready`` and must stop within 16 beats of its falling edge. A beat that finds the
FIFO full is dropped and sets ``STATUS.overflow``.

``host_clk`` can stop between transfers, but it must run for at least two rising edges after a beat
before it stops. The receiver packs a word on the edge after its second beat and writes it into the
FIFO on the edge after that. A word whose last beat is followed by no edge stays in the receiver,
and a band that needs it does not complete until the clock runs again.

The link carries 1.6 Gb/s. Two image levels at half resolution need 25 Mpx/s each at an engine
rate of 50 Mpx/s. Packed RGB at 24 bits a pixel then takes 1.2 Gb/s, 75% of the link, and the image
headers add under 1%. As RGBA the same images would need the whole link, so the 50 Mpx/s claim
with two image levels holds for packed images only.

Commands
~~~~~~~~

Every command starts with a header word whose opcode is in bits 31 to 28. Unused bits must be 0.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Header fields
     - Payload
   * - 0
     - ``NOP``
     - none
     - none
   * - 1
     - ``BAND_START``
     - [27] ring 1 half resolution, [26] ring 0 half resolution, [25] ring 1 active,
       [24] ring 0 active, [23:14] edge count (0 to 512), [11:0] line count (0 to 4095)
     - none
   * - 2
     - ``EDGE_WRITE``
     - [24:16] first address, [9:0] count (1 to 512)
     - two words an edge
   * - 3
     - ``RECORD_WRITE``
     - [24:16] first address, [9:0] count (1 to 512)
     - two words a record
   * - 4
     - ``IMAGE``
     - [27] ring, [26] packed, [8:0] pixel count (1 to 256, a multiple of 4 when packed)
     - the pixels
   * - 5
     - ``BAND_END``
     - none
     - none

Other opcodes are read as one word and ignored. Table addresses wrap from 511 to 0.

An edge takes two payload words. The first holds x in bits 17 to 0, an 18-bit two's complement
number with three fraction bits. The second holds the per-line offset dx in bits 31 to 16 (16-bit
two's complement, three fraction bits) and the stack index in bits 8 to 0.

A level record takes two payload words. The first is the colour ``{R, G, B, A}`` with R in bits 31
to 24, premultiplied. The second holds the opacity in bits 15 to 8, the operator in bits 7 to 3,
the fill in bits 2 to 1 (0 flat, 1 image ring 0, 2 image ring 1, 3 flat) and the last flag in bit 0.

Image pixels are either RGBA, one word a pixel with R in bits 31 to 24 and premultiplied, or packed
opaque RGB, four pixels in three words with the bytes in the order R0 G0 B0 R1, G1 B1 R2 G2,
B2 R3 G3 B3, the first byte of each word in bits 31 to 24. The parser inserts an alpha of 255 for
packed pixels.

``BAND_START`` waits until the previous band has completed. It then takes ``LINE_WIDTH`` and
``PAGE_COLOR`` from the ring's core shadow, empties both image rings and starts the cache clear.
A band of zero lines completes at once. A band completes when every pixel of it has been committed
to the output FIFO and the edge decoder has written back x + dx for every edge of its last line.
``BAND_END`` is held until the band has completed.

Tables
------

The edge table holds 512 edges in two SRAMs, even edge numbers in ``u_edge_ram0`` and odd ones in
``u_edge_ram1``. The level table holds 512 records, records 0 to 255 in ``u_level_ram0`` and 256
to 511 in ``u_level_ram1``.

.. list-table:: Edge word (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:30
     - x, signed, three fraction bits
   * - 29:14
     - dx, signed, three fraction bits
   * - 13:9
     - 0
   * - 8:0
     - stack index

.. list-table:: Level record (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:16
     - colour ``{R, G, B, A}``, premultiplied
   * - 15:8
     - opacity
   * - 7:3
     - operator
   * - 2:1
     - fill
   * - 0
     - last

A stack with index s is the run of records s, s+1 and so on (modulo 512) up to and including the
first record with its last flag set, at most 16 records. The sixteenth record ends the stack
whatever its flag. Record s is the bottom level.

Spans
-----

For every line the edge decoder walks the edges in table order and keeps a position p and a
current stack. Both start at 0, so stack 0 covers the line left of the first edge. For each edge i
the decoder takes e = x\ :sub:`i` >> 3 (arithmetic shift), clamped to 0 to W, where W is
``LINE_WIDTH``. If e > p it emits the span from p to e - 1 with the current stack and sets p = e.
Then stack i becomes the current stack, and x\ :sub:`i` + dx\ :sub:`i` (18-bit, wrapping) is
written back for the next line. After the last edge, if W > p, it emits the span from p to W - 1.

Edges may cross inside a band. An edge that falls at or left of p emits nothing, so a span never has
a negative length and every pixel is covered exactly once. Where regions exchange order, the host
should split the band at the crossing, because the stacks that the rule picks are the ones left of
each edge in table order.

Images
------

``BAND_START`` marks each of the two image rings active or not, and at full or half resolution.
For every line of the band, the host sends each active ring's image row, ceil(W / 2) pixels at half
resolution or W at full, in x order. The rows follow each other as one stream a ring. The image
pixel for page pixel x of line y is stream pixel y * row + (x >> h), where h is 1 at half
resolution. Half resolution is horizontal only, since the host sends a row for every line.

Each ring holds 512 pixels in the two image SRAMs. Pixel slot k = stream index mod 512 lies in
64-bit word k >> 1 (bits 31 to 0 for even k), in bank w[0] at address {ring, w[7:1]}. Three
adjacent lane pixels therefore touch at most two adjacent words, which lie in different banks.

The host sends the two rings' streams alternately, in chunks of at most 256 pixels that cover the
same page x range. A pixel is freed once the output has committed the last page pixel that uses it.
No group is issued, to the lanes or from the cache, until every active ring holds the pixels for
all of the group's positions. With the chunk rule this cannot deadlock, because a ring that refuses
a chunk already holds the range that the oldest group needs from both rings.

Compositing
-----------

All values are 8-bit unsigned unless stated. The arithmetic below is exact and the reference model
follows it bit for bit.

.. list-table:: Helper functions
   :header-rows: 1

   * - Name
     - Definition
   * - mul(a, b)
     - (t + (t >> 8)) >> 8 with t = a * b + 128, so mul(x, 255) = x
   * - R[v]
     - (65280 + (v >> 1)) / v for v = 1 to 255, R[0] = 0 (16-bit table)
   * - unpremul(c, a)
     - 0 if a = 0, else min(255, (c * R[a] + 128) >> 8)
   * - frac(n, d)
     - 0 if d = 0, else min(255, (n * R[d] + 128) >> 8)
   * - lum(r, g, b)
     - (77 r + 151 g + 28 b + 128) >> 8
   * - screen(x, y)
     - x + y - mul(x, y)
   * - D[v]
     - (16 v\ :sup:`3` - 3060 v\ :sup:`2` + 260100 v) / 65025 for v <= 63, else floor(sqrt(255 v))

The source of a level for each pixel is the record's colour for a flat fill, or the ring's image
pixel for an image fill. The opacity scales it: as = mul(A, opacity) and cs = mul(C, opacity) for
each colour channel C. The backdrop (cb, ab) is the premultiplied result of the level below, and
(0, 0, 0, 0) under the bottom level.

Operators 0 to 12 are the Porter-Duff operators on premultiplied values, with
co = min(255, mul(cs, Fa) + mul(cb, Fb)) for each channel and ao = min(255, mul(as, Fa) + mul(ab, Fb)).
Operators 13, 14, 15 and 31 act as source-over.

.. list-table:: Porter-Duff operators
   :header-rows: 1

   * - Op
     - Name
     - Fa
     - Fb
   * - 0
     - clear
     - 0
     - 0
   * - 1
     - src
     - 255
     - 0
   * - 2
     - dst
     - 0
     - 255
   * - 3
     - src_over
     - 255
     - 255 - as
   * - 4
     - dst_over
     - 255 - ab
     - 255
   * - 5
     - src_in
     - ab
     - 0
   * - 6
     - dst_in
     - 0
     - as
   * - 7
     - src_out
     - 255 - ab
     - 0
   * - 8
     - dst_out
     - 0
     - 255 - as
   * - 9
     - src_atop
     - ab
     - 255 - as
   * - 10
     - dst_atop
     - 255 - ab
     - as
   * - 11
     - xor
     - 255 - ab
     - 255 - as
   * - 12
     - plus
     - 255
     - 255

Operators 16 to 30 are blend modes composited with source-over. The blend works on
unpremultiplied colour, Cs = unpremul(cs, as) and Cb = unpremul(cb, ab), and gives B for each
channel. Then co = min(255, mul(255 - ab, cs) + mul(mul(as, ab), B) + mul(255 - as, cb)) and
ao = min(255, as + ab - mul(as, ab)).

.. list-table:: Separable blend modes (b = Cb, s = Cs)
   :header-rows: 1

   * - Op
     - Name
     - B
   * - 16
     - multiply
     - mul(b, s)
   * - 17
     - screen
     - screen(b, s)
   * - 18
     - overlay
     - mul(s, 2b) if b <= 127, else screen(s, 2b - 255)
   * - 19
     - darken
     - min(b, s)
   * - 20
     - lighten
     - max(b, s)
   * - 21
     - color_dodge
     - 0 if b = 0, else 255 if s = 255, else frac(b, 255 - s)
   * - 22
     - color_burn
     - 255 if b = 255, else 0 if s = 0, else 255 - frac(255 - b, s)
   * - 23
     - hard_light
     - mul(b, 2s) if s <= 127, else screen(b, 2s - 255)
   * - 24
     - soft_light
     - b - mul(mul(255 - 2s, b), 255 - b) if s <= 127, else b + mul(2s - 255, D[b] - b), clamped to 255
   * - 25
     - difference
     - abs(b - s)
   * - 26
     - exclusion
     - b + s - 2 mul(b, s)

D[v] is never below v, so D[b] - b is unsigned.

The nonseparable modes work on the triple C = (r, g, b). Sat(C) is max(C) - min(C). SetSat(C, s)
orders the channels by value, and among equal values the lower channel index (r before g before b)
counts as the larger. If max > min it gives mid' = mul(frac(mid - min, max - min), s), max' = s and
min' = 0, else all three are 0. SetLum(C, l) adds d = l - lum(C) to each channel, giving signed
values C' from -255 to 510 with minimum n and maximum x. If n < 0, each channel becomes
l + sgn(C' - l) mul(abs(C' - l), frac(l, l - n)). Otherwise, if x > 255, each becomes
l + sgn(C' - l) mul(abs(C' - l), frac(255 - l, x - l)). The result is then clamped to 0 to 255.
Because lum(C) lies between the smallest and largest channel of C, the divisors l - n and x - l
never exceed 255.

.. list-table:: Nonseparable blend modes
   :header-rows: 1

   * - Op
     - Name
     - B
   * - 27
     - hue
     - SetLum(SetSat(Cs, Sat(Cb)), lum(Cb))
   * - 28
     - saturation
     - SetLum(SetSat(Cb, Sat(Cs)), lum(Cb))
   * - 29
     - color
     - SetLum(Cs, lum(Cb))
   * - 30
     - luminosity
     - SetLum(Cb, lum(Cs))

After the top level, each channel of the pixel goes to the engine as min(255, c + mul(255 - a, P)),
where P is that channel of ``PAGE_COLOR``.

Schedule and throughput
-----------------------

A group is up to ``LANES`` adjacent pixels of one span, starting at the span's first pixel. Each
lane composites one pixel of the group. ``LANES`` is a parameter of ``fsc_core``. It was set to 2
after the first synthesis, because a lane that retires one blend level per cycle takes about
20,000 cells in this library and two lanes come nearest the size estimate (see the runs record of
the first synthesis). A lane retires one level per cycle through a backdrop loop of six stages, so
six groups are interleaved in six slots. In cycle t slot t mod 6 may issue its group's next level,
and a slot takes its next group as soon as its group has issued its top level. A span of depth d
and length L therefore takes d * ceil(L / LANES) slot-cycles, and slots stay busy on spans shorter
than 6 * ``LANES`` pixels.

Level records and image pixels are broadcast to all lanes. A level that depends only on the record
and source pixel (opacity, unpremultiplied source, its luminosity and saturation, reciprocals of
source terms) is prepared in stages ahead of the loop.

Groups finish out of order when their depths differ. Each group's output positions are reserved in
issue order, and a group is issued only when its positions fit in the output FIFO, so no finished
group can wait behind a full buffer. The output FIFO is the reorder store. Finished pixels are
written at their positions, and the write pointer that the engine side sees moves only over
contiguous written pixels, one position per core cycle at most.

The throughput bar is 50 * ``LANES`` / 3 Mpx/s, which is 33.3 Mpx/s with two lanes. With two lanes
at 133 MHz a full group of depth 7 takes 7 cycles for 2 pixels, which is 38.0 Mpx/s. The bar is met
at depth 7 when three conditions hold.

* Over each line, at least 88% of the group positions hold a pixel (33.3 / 38.0).
* Over every run of consecutive groups in a line, the core time of the run exceeds the engine time
  of its pixels by no more than the margin M that the output FIFO holds when the line starts,
  that is n d * 7.518 ns <= (p + M) * T for n groups of p pixels at depth d, where T is the
  engine's pixel time at the bar (30 ns with two lanes, 20 ns with three). M is the start level
  less the words that cover the longest stall of the commit pointer (see "Line start").
* Over every run of consecutive groups that ends a line, n d * 7.518 ns <= (p + 48) * T, because
  the next line starts only at the start level of its own committed words. The 48 words are the
  FIFO's 256 words less the start level and about 8 words of crossing. A line too short to fill the
  FIFO counts its whole length against the next line's start.

The second condition covers a cluster of short spans that the line average hides, and the third a
cluster at a line's end, for which the next line's start level leaves only 48 words of the FIFO.
The conditions are sufficient, not exact. Stacks of seven levels with at most two image levels at
half resolution meet the bar under these conditions. The engine is held to the bar with
``eng_stall``. A cache hit takes no slot and writes one pixel a cycle, and the output FIFO takes one
pixel a cycle, which bounds shallow stacks at 133 Mpx/s.

With either lane count the core time of a line meets d * ceil(L / ``LANES``) from depth 4 on.
Shallower stacks can take longer than that, and they are held only to the bar.

Result cache
------------

A flat stack (every level's fill is flat) gives the same colour at every pixel. The cache keeps that
colour after page compositing in ``u_cache_ram``, 256 entries indexed by stack index bits 7 to 0.

.. list-table:: Cache word
   :header-rows: 1

   * - Bits
     - Frozen design
     - ECO design
   * - 23:0
     - RGB after page compositing
     - RGB after page compositing
   * - 24
     - valid
     - valid
   * - 25
     - stack index bit 8 (tag)
     - stack index bit 8 (tag)
   * - 31:26
     - 0, kept free for the late change
     - 0, not needed by the late change

The macro has no reset. The output unit clears all 256 entries after every core reset and at every
band start, and every lookup misses until that sweep has ended. A span whose lookup hits is sent
from the cache at one pixel a cycle without a lane slot. A lane group of a flat stack that missed
fills the entry when it finishes. In the frozen design a record written in mid-band leaves a cached
colour unchanged. The ECO design also clears the cache on every record write (see Late change).

Output and engine interface
---------------------------

Each output FIFO word holds one pixel: RGB in bits 23 to 0, the line's first pixel flag in bit 24
and its last pixel flag in bit 25.

A pixel transfers on a rising edge of ``eng_clk`` with ``eng_valid`` high and ``eng_stall`` low.
Once ``eng_valid`` is high, ``eng_valid``, ``eng_sol`` and ``eng_data`` hold until an edge with
``eng_stall`` low takes the pixel. ``eng_valid`` may rise while ``eng_stall`` is high. The engine side
starts a line when the line's last pixel has been committed, or when the start level of committed
words lies ahead of its read pointer (see "Line start"), whichever comes first. That read pointer
runs up to four words ahead of the port (the macro read, the capture register and the prefetch
queue), so at the port a line starts with up to four more committed pixels. Once started,
``eng_valid`` stays high until the line's last pixel has transferred. If the FIFO runs empty inside
a line (the throughput conditions were not met), ``eng_valid`` falls until the next pixel arrives
and ``STATUS.underrun`` is set.

Line start
~~~~~~~~~~

The start level is ``START_LEVEL`` of ``fsc_output``, set in ``fsc_core``, and it follows from the
group latency. A group of depth 7 takes 60 core cycles from taking its slot to its first committed
pixel. That is 3 cycles of record read, 36 cycles for six more slot turns of 6 cycles, 6 cycles of
broadcast, 4 cycles of lane input and pre-loop stages, the last level's 6 loop stages, 4 cycles
through the finish queue, select, blend and FIFO write, and 1 cycle to commit. The commit pointer
can stand still behind such a group for that time plus up to 6 cycles for its place in the output
order and up to 5 for its slot's turn, which is 71 cycles or 534 ns. The crossing from a commit to
the engine output adds about 170 ns (the Gray register, up to three ``eng_clk`` cycles through the
synchronizer, the binary register, and four cycles for the macro read, prefetch and output
register). A start level of at least 704 ns of pixels at the bar keeps a started line from running
empty.

The core outruns the engine that is held to the bar, so the output FIFO stays nearly full. The
positions reserved for groups in flight keep the committed level below a full FIFO (257 - ``LANES``
words, since groups are written whole), and a level above the steady level less about 240 ns of
pixels would make the engine wait at every line boundary. The level lies between the two bounds,
and what it leaves above the lower bound is the margin M of the second throughput condition.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Two lanes
     - Three lanes
   * - Engine pixel time at the bar (T)
     - 30 ns
     - 20 ns
   * - Lower bound (704 ns of pixels)
     - 24 words
     - 36 words
   * - Positions reserved for groups in flight
     - about 16
     - about 23
   * - Steady committed level
     - about 228 words
     - about 224 words
   * - Upper bound
     - about 220 words
     - about 212 words
   * - Start level
     - 200 words
     - 200 words
   * - Margin M
     - 176 words
     - 164 words

Configuration ring
------------------

The ring is a 56-bit shift register on ``ring_clk``. While ``ring_en`` is high, each rising edge
shifts ``ring_in`` into bit 0 and ``ring_out`` shows bit 55, registered. After 56 shifts you have
written a new frame and read the old one, most significant bit first. The first edge with
``ring_en`` low ends the shift and starts an update. The update runs in two phases, each a toggle
request into the core, host and engine domains with an acknowledge from each. The first phase sets
the FIFO clears that go with the soft reset bits (see Resets). The second starts when every domain
has acknowledged the first, and copies the soft reset bits and the other written fields into shadow
registers. The status is then loaded into the frame. With every clock at its nominal rate an update
takes at most 13 ``ring_clk`` cycles. You wait 16 ``ring_clk`` cycles after ``ring_en`` falls
before shifting again. An update completes only while the target domains' clocks run. The frame
fields are in :doc:`interface`. The core reads ``LINE_WIDTH`` and ``PAGE_COLOR`` only at
``BAND_START``, so an update during a band takes effect at the next band.

Resets
------

``rst_n`` resets the whole die. The ring holds three soft resets in ``CTRL``, one each for the core,
host and engine domains, and each resets that domain alone while its bit is 1. Each domain has one
reset synchronizer, asserted asynchronously and released on its own clock. A soft reset enters its
domain's synchronizer asynchronously. The ring's shadow registers and handshakes are reset by
``rst_n`` only, so a soft reset never clears the register that holds it.

The ring's reset is released through a two-stage synchronizer, so the ring leaves reset on the
second rising edge of ``ring_clk`` after ``rst_n`` rises. Start shifting from the third edge,
because a shift on either of the first two is lost.

Each side of a FIFO is reset by its own domain only. While the domain on the other side is held by
its soft reset, the side is cleared synchronously in its own clock instead. A cleared side holds its
pointers, and the registers that take the other side's synchronized pointer, at zero, and it ignores
the other side's pointer. The Gray pointer that it sends to the other side keeps its last value
during the clear and returns to zero in the cycle after the clear ends.

.. list-table::
   :header-rows: 1

   * - FIFO side
     - Clock
     - Cleared while
   * - host FIFO write side
     - ``host_clk``
     - ``CTRL`` core_soft_reset is 1
   * - host FIFO read side
     - ``clk``
     - ``CTRL`` host_soft_reset is 1
   * - output FIFO write side
     - ``clk``
     - ``CTRL`` eng_soft_reset is 1
   * - output FIFO read side
     - ``eng_clk``
     - ``CTRL`` core_soft_reset is 1

A ring update sets these clears in its first phase and the soft resets in its second, so a side is
cleared before the reset on its other side asserts, and it leaves the clear while that domain is
still held. No side therefore reads a pointer that a reset is changing. The core abandons the band
in progress from the cycle after the host FIFO's read side or the output FIFO's write side is
cleared until one cycle after that clear ends, and in the first cycle after the core domain leaves
reset, because the host has to send the band again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Output resumes
   * - ``rst_n``
     - every flip-flop, both FIFOs, the ring frame and shadows
     - edge and level SRAM contents (undefined after power-up)
     - at the first line of the next band
   * - core soft reset
     - the core domain; the host FIFO's write side and the output FIFO's read side are cleared
     - ring, host and engine domains' registers, SRAM contents
     - at the first line of the next band
   * - host soft reset
     - the host domain, including ``STATUS.overflow``; the host FIFO's read side is cleared and the core abandons the band
     - core tables, cache until the next band start, engine domain, output FIFO
     - with the pixels committed before the abort, then at the first line of the next band
   * - engine soft reset
     - the engine domain, including ``STATUS.underrun``; the output FIFO's write side is cleared and the core abandons the band
     - core tables, host domain
     - at the first line of the next band

After any reset the receiver holds ``host_ready`` low and drops every beat, the parser discards the
host FIFO's contents, and ``STATUS.resync`` is set. You then write ``CTRL.resume`` = 1 through the
ring, in an update after the one that releases the soft reset. Once the parser has emptied the FIFO
and seen the resume, it clears ``STATUS.resync`` and releases the receiver, which raises
``host_ready`` with an empty packer, so the next beat is the first half of a command word.

While the engine domain is in reset or its FIFO side is cleared, ``eng_valid`` is low, and while the
host domain is in reset or its FIFO side is cleared, ``host_ready`` is low. A host soft reset leaves
the output FIFO as it is. The pixels of the abandoned band that the core committed before the abort
still reach the engine, so the engine can receive a last line of that band that is shorter than
``LINE_WIDTH``, followed by the first line of the next band with ``eng_sol``. If the engine had not
started that line, it waits until the next band's first line has been committed and the two go out
back to back. If the engine had started it, because the start level of its words had been
committed, ``eng_valid`` falls inside it and
``STATUS.underrun`` is set. A core or engine soft reset cuts the
line at the engine instead. ``eng_valid`` falls inside it without setting ``STATUS.underrun``, and
the next pixel is the first of the next band.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop in one of eight chains of nearly equal length. The chain inputs
are ``host_data[7:0]`` and the outputs ``eng_data[7:0]``, selected in the core when ``test_mode``
is 1. Chains are stitched by placement, with a lockup latch where a chain passes from one clock
tree to another, and no chain ends on a synchronizer's first stage. With ``test_mode`` at 1 every
domain's reset is ``rst_n`` directly, so shifting never resets a flip-flop.

Register groups that hold between loads are clocked through a gate of their own, an
``sg13g2_slgcp_1`` cell behind ``fsc_clock_gate`` with its test enable on ``scan_en``. The gate's
enable is exactly the group's load condition, so every gated register loads in the same cycles as
it would with a hold multiplexer, and ``scan_en`` opens every gate while the chains shift. The
table lists the gates, which clock 854 of the two-lane core's 7,609 flip-flops. The lanes load
their registers on every edge. The host receiver, parser, edge decoder and output unit have no
gate, so their registers with an enable keep the hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Enable
     - Flip-flops
   * - stack fetch
     - band settings (``ring_active``, ``ring_half``, ``row0``, ``row1``)
     - ``band_start``
     - 36
   * - stack fetch
     - span fields of each of the four queue entries
     - ``span_accept`` at the entry's write pointer
     - 4 x 38
   * - stack fetch
     - lookup result of each queue entry (``hit``, ``rgb``)
     - ``lookup_done`` at the entry's result pointer
     - 4 x 25
   * - stack fetch
     - cutter position (``cut_x``, ``cut_remaining``, ``cut_sol``)
     - ``queue_pop`` or ``head_load``
     - 28
   * - stack fetch
     - cutter span fields (``cut_stack``, ``cut_eol``, ``cut_hit``, ``cut_rgb``)
     - ``queue_pop``
     - 35
   * - stack fetch
     - image stream bases (``base0``, ``base1``)
     - ``band_abort``, ``band_start``, or ``head_load`` of a line's last group
     - 32
   * - stack fetch
     - head group
     - ``head_load``
     - 106
   * - stack fetch
     - group fields of each of the six slots
     - ``start_lane`` in the slot's phase
     - 6 x 40
   * - image fetch
     - write count of each ring (``written0``, ``written1``)
     - ``band_start``, ``band_abort`` or a write to the ring
     - 2 x 16
   * - ring
     - ``frame``
     - a shift, or the status load at the end of an update
     - 56
   * - ring
     - core fields (``core_line_width``, ``core_page_color``)
     - the core's load in the second update phase
     - 37

The slot busy and flat flags stay on the free clock, and so does the core's soft reset. A
simulation that starts with its reset already low gives the reset no edge, and a gated register
then keeps its random start value, which for the soft reset holds the core in reset. The head group holds 107 bits in the RTL, and
synthesis drops the top bit of ``head_position``, which nothing reads.

Floorplan
---------

Data flows from south to north across the short side of the core. The macros stand in two rows
along the long edges, flush with the core's edge, with their pins facing the logic band between
them. The south row is mirrored about the x axis (MX) and the north row is unrotated (R0).

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
   * - south
     - ``u_edge_ram0``, ``u_edge_ram1``, host pin channel, ``u_host_fifo``, ``u_level_ram0``, ``u_cache_ram``
   * - north
     - ``u_image_ram0``, ``u_image_ram1``, engine pin channel, ``u_out_fifo``, ``u_level_ram1``

The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no signal crosses a macro row
except through a channel or past the row's end. The host pins therefore stand in a channel of about
150 um in the middle of the south row, and the engine pins in the same kind of channel in the north
row. Channels between macros are at least 40 um wide and carry soft placement blockages. A region
of 150 x 150 um, 30 um north of ``u_cache_ram`` and flush with its east edge, is held at 25%
placement density so that most of its sites stay free for the late change. It holds no spare
cells, and the late change placed its new cells beside the registers that they feed instead.

The SRAM read clock-to-output at the slow corner is about 5.4 ns, which leaves about 1.5 ns of the
period after uncertainty and derate, so every SRAM output goes straight into a register beside the
macro. Level records and image words are registered at their source and again at each lane's input,
because the core is about four times as long as it is wide and the lanes stand side by side in the
band between the rows (see "Clock Rate versus IPC: The End of the Road for Conventional
Microarchitectures", section 2, on wire delay against gate delay).

Sizing
~~~~~~

The core area follows from a utilization of 52% over cells and macros. The nine macros take
711,782 um\ :sup:`2`. The die and the utilization were fixed at RTL freeze from the two-lane
synthesis.

The first plan counted about 32,000 cells for three lanes at 11,400 cells a lane. A lane needs 28
rounded 8 x 8 multipliers and six reciprocal tables to retire one blend level a cycle, and a rounded
multiplier is about 300 cells in this library, which has no full-adder cell, so a lane is about
20,000 cells. Three lanes gave 83,753 cells at first synthesis. ``LANES`` is therefore 2, the
count nearest the estimate, and the planned size of the core is about 60,000 synthesized cells
(``runs/first_synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Two-lane synthesis, frozen
   * - standard cells
     - about 60,000 for two lanes (about 32,000 in the first plan)
     - 60,516 synthesized, 58,135 without buffers
   * - placed logic area, scan included
     - about 0.75 mm\ :sup:`2`
     - 0.954 mm\ :sup:`2`
   * - core
     - 3,245 x 866 um
     - 3,421.44 x 937.44 um (7,128 sites by 248 rows)
   * - die
     - 3,965 x 1,586 um
     - 4,145 x 1,658 um

The logic area is the synthesized cell area without buffers plus the area that scan flip-flops
add. The pad ring takes 320 um on each side (seal ring offset, bond pad and 180 um pads) and the
chip's core ring 40 um more, so the die is at least the core plus 720 um in each direction
(4,141.44 x 1,657.44 um). Its height is rounded up to a 2 um grid and its width set to 2.5 times
the height, which gives 4,145 x 1,658 um. The 38 north pads need only about 3,717 um of die
width, so the core sets the die. Clock trees and timing
repair raise the placed utilization to about 55%.

Pads
~~~~

There are 55 signal pads and 16 supply pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, sized by the 12 ns clock-to-out into 10 pF (about 4.3 ns at the slow
corner). The supply pads are four ``IOVDD``/``IOVSS`` pairs among the engine outputs on the north
side and one core ``VDD``/``VSS`` pair on each side.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Count
   * - north
     - ``eng_clk``, ``eng_stall``, ``eng_valid``, ``eng_sol``, ``eng_data[23:0]``, four I/O supply pairs, one core supply pair
     - 38
   * - south
     - ``host_clk``, ``host_valid``, ``host_data[15:0]``, ``host_ready``, one core supply pair
     - 21
   * - west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, one core supply pair
     - 6
   * - east
     - ``ring_clk``, ``ring_en``, ``ring_in``, ``ring_out``, one core supply pair
     - 6

Power
-----

The core's grid has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins and TopMetal1
straps, with the core's supply pins on TopMetal1. The chip has a TopMetal1 and TopMetal2 ring joined
to the pads' supply pins, and TopMetal2 straps across the core that join its TopMetal1 pins. The
core's fill keeps eight bands of TopMetal2 free, one for each pair of straps, and the chip lays
its straps in them, so that the core's TopMetal2 fill keeps the kit's 3 um from them (TM2Fil.c).
The ring's TopMetal2 wires keep 5 um apart, as the kit recommends beside lines wider than 5 um
(TM2.bR). Signals use Metal1 to Metal5, and the chip routes no Metal5 over the core, whose pins
lie on Metal3 and Metal4. The 3% static drop is shared as 1.5% for the core's own grid and 1.5% from the
pads to the core's pins, because the two drops add.

Timing budgets
--------------

Every clock has 0.225 ns of setup and 0.05 ns of hold uncertainty, with 5% on-chip variation. Setup
is timed at ``slow_1p08V_125C`` with maximum RC, hold also at ``fast_1p32V_m40C`` with minimum RC.
The kit's only fast view of the SRAMs is characterized at -55 C (``fast_1p32V_m55C``), so the
fast corner times the SRAMs at -55 C against the cells' and pads' -40 C.
Every input is driven by ``sg13g2_buf_4`` and every output drives 10 pF.

.. list-table:: Budgets at the chip pads, func mode
   :header-rows: 1

   * - Port
     - Clock
     - Budget
   * - ``host_data``, ``host_valid``
     - ``host_clk``
     - input delay 1.0 ns min, 4.0 ns max
   * - ``host_ready``
     - ``host_clk``
     - valid within 10 ns of the clock (output delay 0 ns)
   * - ``eng_data``, ``eng_valid``, ``eng_sol``
     - ``eng_clk``
     - 12 ns clock-to-out into 10 pF (output delay 8 ns)
   * - ``eng_stall``
     - ``eng_clk``
     - input delay 2 ns min, 9 ns max
   * - ``ring_in``, ``ring_en``
     - ``ring_clk``
     - input delay 2 ns min, 18 ns max
   * - ``ring_out``
     - ``ring_clk``
     - 20 ns clock-to-out (output delay 20 ns)

In shift mode every port has input delays of 2 ns min and 10 ns max and output delays of 0 ns min
and 10 ns max to ``scan_clk``. ``rst_n``, ``test_mode`` and ``scan_en`` are asynchronous or static
and keep a bounded delay. The core's own port budgets are the chip budgets less the pad and chip
wire delays.

In shift mode ``rst_n`` reaches every flip-flop's reset pin through the test bypass, and the
removal check at the reset synchronizers follows the whole ``clk`` tree, clock gates included, which
a budget at the registers' mean clock arrival does not show. After the functional repair the
core's flow therefore repairs hold in shift mode once more with ``rst_n`` arriving 1.3 ns after the
clock at the core's ``clk`` pin (``flow/core/repair_shift.sdc``), below the chip's own arrival of
about 1.5 ns at the slow corner.

RTL freeze
----------

The RTL, ``LANES`` = 2, the die outline of 4,145 x 1,658 um, the core of 3,421.44 x 937.44 um and
the core utilization of 52% are frozen from the commit that records the freeze in the README. A
later RTL change needs a reason from a report, a review or a failing test, and is recorded under
``runs/``.

Late change
-----------

The ECO design makes a host write to a level record invalidate every cached colour that the write
can make stale. Because a stack is a run of records, one write can change the colour of every stack
that starts at or before the written record and reaches it, so the whole cache is cleared rather
than one entry. The ECO design is the frozen RTL with the patch in ``eco/`` applied, and it is
placed as an ECO on the frozen routed database, with each new gate beside the register that it
feeds. Those registers sit about 1,000 um from ``u_cache_ram``, so the spare region beside the
macro is not used.

A record write is a ``clk`` cycle in which the parser's record write is accepted by the stack fetch
(``rec_wr_valid`` and ``rec_wr_ready`` both high), so exactly one level SRAM word is written. Record
writes, lookups, fills and the sweep all run on ``clk``, so the write event needs no synchronizer and
adds no crossing latency. The patch adds the following.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``fsc_core``
     - Passes the accepted record write to the output unit as ``record_write``.
   * - output unit
     - ``record_write`` restarts the clear sweep from entry 0, forces a miss on a lookup requested in
       the same cycle and drops the pending fill.
   * - stack fetch
     - A record write clears the flat flag of every busy slot, so that a group in flight at the write
       finishes without a cache fill.

The change adds no flip-flop (the ECO places 30 cells, ``runs/late_change_eco.rst``), and it leaves
the ports of ``fsc_core``, the macros, the clocks and the scan chains as they are. Bits 31:26 of the
cache word stay 0. No colour from before a write is left in the cache once the sweep has ended, so a
write generation stored with the entry would have nothing to catch.

Take cycle W as the cycle of the write. The outcome is then as follows.

* A lookup requested in cycle W or later misses until the sweep has cleared all 256 entries, which
  ends with cycle W + 256.
* A lookup requested before cycle W answers with the colour cached before the write, at the latest
  in cycle W + 3. From cycle W + 4 on no lookup answer carries a stale colour. The span keeps the
  colour it was given, as a group that read the record before the write keeps the old record.
* The stack fetch requests a span's lookup as it takes the span into its four-entry span queue, so
  in cycle W a lookup can have been requested for up to four spans ahead of the span being cut into
  groups. Those spans and the span being cut can still go out in a colour cached before the
  write.
* A group that was started before cycle W and issues its top level after it never fills the cache,
  because the write clears its flat flag.
* A group whose top level was issued in cycle W or earlier reaches the cache fill at most
  19 + 15 * ``LANES`` cycles after that issue (49 with two lanes). That is 19 cycles through the
  level pipeline, the lane, the finish queue and page compositing, and at most 15 groups of
  ``LANES`` pixels ahead of it in the drain (seven lane groups, as the eight finish credits allow,
  and one hit group before each lane group). Its fill therefore reaches the cache before the sweep,
  which clears it again, or is dropped during the sweep.
* After the sweep the cache holds only colours of groups that read their records after the write.

A record write during a band costs up to 256 cycles in which every span goes to the lanes, so write
records between bands where you can. There they cost nothing, because ``BAND_START`` restarts the
sweep in any case.

Three-lane derivative
---------------------

The derivative holds the engine's full 50 Mpx/s with three lanes. It is configured as ``fsc3_core``
and ``fsc3_chip`` and keeps the package, the pinout, every clock, mode, port and port budget, and
the nine memories of the two-lane release. It carries the late change from the start. Its RTL is the
committed RTL with ``eco/rtl.patch`` and then ``fsc3/rtl.patch`` applied, so every unit exists once.
``make fsc3-src`` writes the patched sources to ``build/fsc3/src``. The derivative's patch sets
``LANES`` to 3 in ``fsc_core`` and keeps its start level (see "Line start"). The top modules keep
their names, and ``fsc_chip`` instantiates the core with no parameter override.

The derivative's bench is the two-lane release's bench with ``eco/tb.patch`` and then
``fsc3/tb.patch`` applied, run with ``+lanes=3``.

Throughput
~~~~~~~~~~

With three lanes at 133 MHz a full group of depth 7 takes 7 cycles for 3 pixels, which is
57.0 Mpx/s. The bar of 50 Mpx/s is met at depth 7 when at least 88% of a line's group positions hold
a pixel (50 / 57.0), and when the second and third conditions of "Schedule and throughput" hold
with T = 20 ns and the three-lane margin.

Groups of one depth finish in issue order, so the commit pointer never stands still for the 36
words, and such a cluster first makes the engine wait about 35 words past the second condition's
edge. The edge runs of ``tests/fsc3_edge_tb.sv`` measure both
limits (``runs/fsc3_edge_conditions.rst``). Its runs ``edge_end`` and ``edge_beyond`` were written
against the first two conditions alone and fail, and both stay in the bench as listed misses.

The bench measures the throughput on the core side. The figure is the pixels written into the output
FIFO over the band's lines, divided by the core-clock time of those lines less the cycles in which the
output FIFO was full. Link starvation therefore lowers the figure, and engine back-pressure does not.
The ports do not show FIFO writes, so the bench takes the figure from a second run of the workload's
band with ``eng_clk`` at 6 ns, where the FIFO never fills, as the time between the lines' arrivals at
the engine. The engine-side rate, from the band at the engine's own 20 ns, stays in the log, and any
engine wait between or inside lines fails the run.

Size and outline
~~~~~~~~~~~~~~~~

The two-lane release's trial synthesis with three lanes gave 83,753 cells, so the derivative's planned
size is about 84,000 synthesized cells, a lane being about 20,300. The ``cells`` limit of
``fsc3_core`` is 168,000, twice the planned size, which is the convention of both releases (64,000
for the 32,000 of the first plan). The size check allows 1.5 times that setting, so it bounds only a
netlist that has run far off the plan, and the measured count below is what the outline rests on.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Derivative's first synthesis
   * - standard cells
     - about 84,000
     - 82,217 synthesized, 79,894 without buffers (lanes 20,552, 19,736 and 19,736)
   * - flip-flops
     -
     - 9,187
   * - logic area, scan included
     - about 1.2 mm\ :sup:`2`
     - 1,245,246 um\ :sup:`2` (1,111,895 of cells and 133,351 that scan adds)
   * - core
     - near 3,700 x 1,040 um
     - 3,654.72 x 1,031.94 um (7,614 sites by 273 rows)
   * - die
     - near 4,400 x 1,760 um
     - 4,380 x 1,752 um

The outline follows the same rule as the two-lane release's. The logic area and the 711,782
um\ :sup:`2` of the nine macros at 52% give 3,763,517 um\ :sup:`2` of core, and the core's width and
height are chosen so that the die, the core plus 360 um of pad ring and core ring on each side, is
2.5 times as wide as it is tall. ``flow/core/size.tcl`` computes this from the synthesized netlist
(``make fsc3-core-size``), and the core's utilization at floorplan is 51.9%. The die height is rounded
up to a 2 um grid and its width set to 2.5 times the height. The 38 north pads need about 3,717 um,
so the core sets the die.

Floorplan
~~~~~~~~~

The macro rows, channels and pin channels are those of the two-lane release, spread over the longer
core. The lanes stand side by side in the band in lane order, lane 1 at the middle of the band's
length. For global placement each lane is fenced to one third of the band's length, 538 um tall, with
110 um strips along both macro rows and 60 um gaps between the lanes kept for other logic. The SRAMs'
own registers, the edge decoder, the parser, the output unit and the fetch units go there. The
fences are taken away once global placement is done, so that repair and the clock trees can place
cells anywhere. The fetch units are not fenced, and where the placer put them is described under
Units as built. A strip 50 um deep under the output FIFO's pin edge, where the three lanes' results
meet the output unit, is placed at 50% density.

The rows end 4 um short of a macro's sides, as in the two-lane release, and 2.5 um short of its
ends. The north macros stand 2.18 um above the last full row, whose N-well reaches 0.39 um past the
row while the macros' reaches 0.23 um below their edge. Without the cut the wells stood 1.57 um
apart, against the kit's 1.8 um (NW.b1).

.. list-table:: Derivative's macros and lane fences, lower left corners in um
   :header-rows: 1

   * - Row
     - West to east
   * - south, MX at y = 0
     - ``u_edge_ram0`` 0, ``u_edge_ram1`` 794.88, host pin channel, ``u_host_fifo`` 1,541.28,
       ``u_level_ram0`` 2,442.72, ``u_cache_ram`` 3,237.60
   * - north, R0
     - ``u_image_ram0`` 0, ``u_image_ram1`` 1,102.56, engine pin channel, ``u_out_fifo`` 2,037.12,
       ``u_level_ram1`` 3,058.08
   * - lane fences, y = 247.0 to 785.0
     - lane 0 from 0 to 1,178.2, lane 1 from 1,238.2 to 2,416.5, lane 2 from 2,476.5 to 3,654.7

Level records and image words are registered at their source and again at each lane's input, as in
the two-lane release. At placement the lane input registers have 3.68 ns of setup slack or more at the
slow corner, and the worst paths lie inside the lanes' nonseparable blend stages, so no lane gets a
further pipeline stage and the cycle counts above stand.

Units as built
~~~~~~~~~~~~~~

.. image:: ../runs/fsc3_core_units.png
   :alt: final derivative core with the cells coloured by unit, the three lanes side by side and the
         fetch units in the strips along the macro rows

The picture shows the final core with each cell coloured by the unit whose instance path its name
keeps (``make unit-pictures``). Cells added at the top level by repair, the clock trees and the
scan-enable tree belong to no unit and are drawn grey. ``runs/fsc_core_units.png`` shows release 1.2's
core the same way.

The lanes stand where they were fenced: 90% of each lane's cells lie between x = 65 and 1,102 um
(lane 0), 1,290 and 2,351 um (lane 1) and 2,533 and 3,581 um (lane 2). The fetch units do not stand
at the middle of the band with lane 1 beside them, as the plan has them. The placer put them in the
strips along the macro rows, near the memories and registers that they connect:

.. list-table:: Fetch and output registers as placed, x of their cells in um
   :header-rows: 1

   * - Registers
     - Lowest
     - Median
     - Highest
     - Where
   * - stack fetch record registers ``record0_q``, ``record1_q``
     - 2,744
     - 3,022
     - 3,625
     - north strip, beside ``u_level_ram1`` and west of it
   * - stack fetch level pipeline ``level_data``, ``level_valid``
     - 513
     - 1,527
     - 3,203
     - the whole north strip
   * - broadcast registers ``lane_src_q``
     - 965
     - 1,222
     - 1,613
     - north strip, over the east end of lane 0 and the west end of lane 1
   * - image fetch bank registers ``bank0_q``, ``bank1_q``
     - 587
     - 1,018
     - 1,651
     - north strip, from the east end of ``u_image_ram0`` along ``u_image_ram1``
   * - output finish queue ``finish_*``
     - 1,528
     - 2,343
     - 2,853
     - both strips, along lane 1 and the west end of lane 2

The other broadcast registers (``lane_op_q``, ``lane_opacity_q``) stand with the record registers
between ``u_out_fifo`` and ``u_level_ram1`` (``lane_opacity_q[1]`` at x = 2,846 um). Half of the
stack fetch's cells lie west of x = 755 um. In release 1.2 the stack fetch stands near the middle of
the band, between its two lanes and reaching into lane 1.

Every stage of the broadcast paths from the memories to the lanes' input registers has more slack
than the core's worst path between registers of ``clk``. The record word passes the record
registers, the five stages of the level pipeline and the broadcast registers before each lane's
input registers, so every long crossing of the band on the way to the lanes has a cycle of its own.

The core's worst path lies on the output side of the broadcast paths, and the output unit's
placement sets the core's margin. The path runs from the finish queue's count (``finish_count[1]``,
in the north strip under ``u_out_fifo``) to the pixel select (``select_rgba[19]``, in the south
strip), 1,327 um apart, through 14 cells and 2,745 um of wire, with +0.183 ns. The layout meets
setup with it, so this placement stands.

.. list-table:: Broadcast paths of the final core, slow corner, func mode, worst path of each stage
   :header-rows: 1

   * - Path
     - Slack, ns
     - Cells
     - Wire, um
     - Start to end, um
   * - ``u_level_ram0`` to ``record0_q``
     - +0.528
     - 1
     - 1,121
     - 1,112
   * - ``u_level_ram1`` to ``record1_q``
     - +0.703
     - 1
     - 391
     - 370
   * - record registers through the level pipeline to the broadcast registers (three stages)
     - +2.609 or more
     - 1 to 8
     - 1,444 to 2,559
     - 245 to 2,182
   * - ``u_image_ram0`` to ``bank0_q``
     - +0.750
     - 1
     - 731
     - 721
   * - ``u_image_ram1`` to ``bank1_q``
     - +1.193
     - 1
     - 290
     - 280
   * - bank registers through ``pixels_q`` to the broadcast registers (two stages)
     - +4.125 or more
     - 1 to 5
     - 421 to 745
     - 421 to 711
   * - broadcast registers to lane 0, 1 and 2 input registers
     - +4.248, +4.259, +4.824
     - 2, 2, 1
     - 1,886, 1,886, 1,075
     - 1,812, 1,621, 1,061
   * - lane 0, 1 and 2 results to the output finish queue
     - +0.949, +4.266, +3.907
     - 15, 7, 8
     - 3,932, 1,320, 1,409
     - 1,620, 524, 845
   * - finish queue data (``finish_rgba``) to ``select_rgba``
     - +2.686
     - 5
     - 1,154
     - 461
   * - finish queue count (``finish_count``) to ``select_rgba``
     - +0.183
     - 14
     - 2,745
     - 1,327
   * - ``fifo_we``, ``fifo_address``, ``fifo_wdata`` to ``u_out_fifo``
     - +4.883
     - 5
     - 1,510
     - 1,464

The figures come from ``make fsc3-broadcast-paths`` on the final layout and slow-corner parasitics
of the recorded ``fsc3_core`` sign-off run on commit ``31c12b5``, timed with
``sdc/fsc_core_func.sdc`` (``runs/fsc3_floorplan_as_built.rst``). The slack of the row from
``finish_count`` is the sign-off run's setup figure. Cells are the stages between the launching and
capturing register or macro. Wire is the routed length of the path's nets, branches included, and
the positions above are those of the registers' cells as the same run lists them.

Note that the tightest stages into the lanes are the SRAM reads, and two of them have their first
register away from the macro. ``u_level_ram0`` stands in the south row and ``record0_q`` in the
north strip, so one ``sg13g2_buf_2`` drives 0.188 pF across the band's height, and that stage has
+0.528 ns. ``u_image_ram0`` (x = 0 to 784 um) feeds ``bank0_q[30]`` at x = 1,046 um, past its
east end, with +0.750 ns. If you change the derivative's placement, or place an ECO near
``u_out_fifo`` or the finish queue, keep the path from ``finish_count`` to ``select_rgba`` in view,
because it sets the core's margin.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells for fixes in metal alone, in seven clusters of 19 cells. Each
cluster holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_mux2_1``, one ``sg13g2_a21o_1``, one ``sg13g2_a22oi_1``, two ``sg13g2_buf_1`` and two
``sg13g2_sdfrbpq_1`` scan flip-flops, with every input tied by ``sg13g2_tielo`` cells and the
flip-flops' reset inputs by a ``sg13g2_tiehi`` cell. The spare flip-flops are clocked by ``clk``, take
``scan_en`` and a tied D input, and are stitched into the eight scan chains with the other flip-flops
and counted in their balance, so the part stays full scan. The placement flow builds them after the
first global placement (``flow/fsc3/spares.tcl``) and sets each cluster down at the centre of the
unit that it serves, and again after the final global placement, which spreads cells that share no
net with the design but the chains.

.. list-table:: Spare clusters, as placed after global placement
   :header-rows: 1

   * - Cluster
     - Serves
     - Centre, um
   * - ``tables``
     - parser and edge decoder, beside the edge and level tables
     - 913, 233
   * - ``fetch``
     - stack fetch and image fetch
     - 1,135, 694
   * - ``lane_0``, ``lane_1``, ``lane_2``
     - each lane
     - 576, 517; 1,827, 515; 3,057, 517
   * - ``cache``
     - result cache, 20 um north of ``u_cache_ram``
     - 3,446, 139
   * - ``output``
     - output unit
     - 2,583, 513

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The kit's fast SRAM view is characterized at -55 C against -40 C for the cells, so hold repair keeps
an extra margin at the SRAM inputs. Hold repair keeps 0.1 ns of slack at every endpoint, and the
flow's constraints after the clock tree (``flow/fsc3/repair.sdc``) add 0.1 ns of hold uncertainty at
the macros' clock pins. Repair therefore aims at 0.2 ns of hold slack at every SRAM input under the
sign-off constraints, against 0.1 ns elsewhere.

Timing views
~~~~~~~~~~~~

Each corner's Liberty view of the derivative's core comes from that corner's own extraction. The
platform's extraction rules hold one model, so the flow scales every capacitance of them by 1.12
for the slow corner (maximum RC) and by 0.88 for the fast corner (minimum RC), as the sign-off
command derives its own maximum and minimum RC from that model (``scripts/rc_rules.py``). It then
extracts the final layout once for each corner. Each view is written in a session of its own with
its corner's libraries alone.

After the functional repair the flow repairs hold of the tester inputs in shift mode, with their
arrival as the chip delivers them (``flow/fsc3/repair_shift.sdc``), because the derivative's clock tree
is deeper than the core's shift-mode port budgets allow for. The tester inputs reach the core pins
1.85 ns after ``clk`` at the slow corner, except ``host_data[3:0]``. Those cross the chip on long
wires with a repeater each and arrive 2.86 to 3.27 ns after ``clk``, so the repair takes them at
2.6 ns. They carry the scan inputs of chains 0 to 3 as well, and a hold delay on them would count
against their functional bound to the first flop of each chain (7.5 ns from ``host_clk``).

Timing ECO
~~~~~~~~~~

The derivative's core is the result of a timing ECO on its routed database (``make fsc3-core-eco``,
``flow/core/eco.tcl``). The ECO extracts the routed layout with each corner's rules and resizes
every hold delay that it finds on ``host_data[1:0]`` to one stage, since the clock tree stage's
shift-mode repair can leave over 1 ns of hold on them in every mode and corner while the delay
counts against their functional bound (``CORE_ECO_INPUT_DELAYS``). An input without a delay cell
is left as it is. It then repairs setup and hold in the functional mode with the
margins of the clock tree stage (0.1 ns of setup and 0.1 ns of hold, plus the SRAM inputs'
0.1 ns), legalizes the new and resized cells, and routes again only the nets whose pins changed.
A second round repeats the repair on the first round's routes. Fill, the final report and the timing views then follow as for the
routed database. The chip, the sign-off runs, scan shift and the derivative's other own checks read
this result, while the four-state run and the die check read the synthesized netlist and the
floorplan, which the ECO does not change.

Fill
~~~~

The derivative's cells and macros cover less of its core than the two-lane release's, so its fill
adds Activ and fills Metal2 closer (``fill.py --activ --dense Metal2``). Activ fill squares and strips
of 1 to 4.5 um go where no cell or macro stands, clear of GatPoly, contacts, N-well and the
other layers that the kit's AFil rules name. The Metal2 passes keep 0.43 um between fill shapes,
go down to 1 um squares, and drop any shape that ends up closer than that to another. The kit's
global minimum is 35% on both layers. Metal3 to Metal5 keep the two-lane pattern, whose strips are
placed polygon by polygon, and drop every strip that comes within 0.5 um of another
(``--spaced``), so that no pair falls under the kit's fill space of 0.42 um. The two-lane cores
are filled the same way on Metal2 to Metal5 from release 1.1.

Chip supply joints
~~~~~~~~~~~~~~~~~~

The derivative's core draws more current than the two-lane release's, and close to nine tenths of
it enters through the east and west supply pads. The joints from those pads to the power ring
therefore also have TopVia2 cuts to the ring itself, and every joint's cuts stand 2.0 um apart,
against 2.5 um in release 1.0's chip (``CHIP_JOINT_RING_VIAS``, ``CHIP_JOINT_VIA_PITCH``). The kit's
TopVia2 cuts are 0.9 um with 1.06 um between them. The two-lane chip has the same joints from
release 1.1.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit ``8e3face``: the RTL of the two-lane release with
``eco/rtl.patch`` and ``fsc3/rtl.patch`` as they stand there, ``LANES`` = 3 and a line-start level
of 200 words. With it the die of 4,380 x 1,752 um (7,673,760 um\ :sup:`2`), the core of
3,654.72 x 1,031.94 um (3,771,452 um\ :sup:`2`) and a utilization of 51.9% at floorplan over cells,
scan and macros are frozen. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded under ``runs/``.
