Three-lane derivative, throughput at the edge of the running condition
=======================================================================

The derivative holds the engine's 50 Mpx/s at depth 7 when a line's groups are at least 88% full and
every run of n groups of p pixels keeps n d * 7.518 ns <= (p + 164) * 20 ns (see "Three-lane
derivative" in the specification). The bench's workload and line-start runs hold no cluster of
short spans. This record tests the running condition within a few words of its
edge, with the testbench ``tests/fsc3_edge_tb.sv`` (top ``fsc3_edge_tb``) on the derivative's
sources from ``make fsc3-src``, at commit ``c11a45a``. It runs as an extra bench of
``signoff/fsc3_chip.toml``.

Stimulus
--------

Every case is one band with both image rings at half resolution and packed, on five stacks of seven
levels. Level 1 or 2 of each stack reads ring 0 and level 4 reads ring 1, so no stack is flat and no
span can hit the result cache. Adjacent spans take the next of the five stacks. The engine runs at
20 ns and is never stalled, and ``clk`` runs at 7.518 ns.

Each line holds a cluster of one-pixel spans with a few two-pixel spans spread among them. The rest
of the line is spans of up to 240 pixels in whole groups. In the start cases the cluster follows the
first 210 pixels of the band's first line, so it starts just as the engine starts the line at 200
committed words. A sweep of that place from 150 to 600 pixels found 198 to 225 pixels the worst
(see below). In the end case the cluster fills the last 109 pixels of both lines of the band.

The bench takes the margin from the model's own spans. Each span is cut into groups of three pixels
from its first pixel, and each group adds d * 7.518 / 20 - p words. The largest sum over consecutive
groups of a line is the deficit, and the margin is 164 words less the deficit. A one-pixel group at
depth 7 adds 1.631 words and a two-pixel group 0.631. The bench fails a case whose margin or
fullness lies outside what the case is meant to test.

.. list-table:: Cases
   :header-rows: 1

   * - Run
     - Cluster
     - Place
     - Lines
     - Full
     - Deficit
     - Margin
   * - ``+test=edge_start``
     - 97 one-pixel and 6 two-pixel spans, 103 groups
     - after 210 pixels
     - 1 of 1,920
     - 90.5%
     - 162.02
     - +1.98
   * - ``+test=edge_end``
     - the same
     - last 109 pixels
     - 2 of 1,920
     - 90.5%
     - 162.02
     - +1.98
   * - ``+test=edge_beyond``
     - 99 one-pixel and 8 two-pixel spans, 107 groups
     - after 210 pixels
     - 1 of 1,920
     - 90.3%
     - 166.55
     - -2.55
   * - ``+test=edge_underrun``
     - 132 one-pixel and 8 two-pixel spans, 140 groups
     - after 210 pixels
     - 1 of 2,400
     - 89.8%
     - 220.38
     - -56.38

The first two cases meet both conditions, so the engine may not wait, inside a line or between
lines, and ``STATUS.underrun`` must stay 0. The last two do not. For them the bench expects the
outcome that "Output and engine interface" gives for a FIFO that runs empty: ``eng_valid`` falls
inside the line and ``STATUS.underrun`` is set. Every pixel must equal the model's in every case.

Results
-------

The runs were made with the simulator on seed 1, and again on seeds 2 to 4, and by the sign-off
command's coverage check in its own build (``signoff run signoff/fsc3_chip.toml --only coverage
--out build/so_cov -j 3``). All gave the same outcome. Seeds 2 to 4 moved the end case's wait by one
cycle and the underrun case's by one.

.. list-table::
   :header-rows: 1

   * - Run
     - Waits inside lines
     - Waits between lines
     - ``STATUS.underrun``
     - Pixels wrong
     - Lowest level (words)
     - Verdict
   * - ``edge_start``
     - 0
     - 0
     - 0
     - 0
     - 38
     - pass
   * - ``edge_end``
     - 0
     - 111
     - 0
     - 0
     - 64 in line 0
     - fail
   * - ``edge_beyond``
     - 0
     - 0
     - 0
     - 0
     - 33
     - fail
   * - ``edge_underrun``
     - 22
     - 0
     - 1
     - 0
     - 0
     - pass

Waits are ``eng_clk`` cycles without a pixel. The lowest level is the output FIFO's committed words
ahead of the engine's read pointer, read by hand from a copy of the bench that probes
``fifo_level`` in the output unit. The sign-off bench never reaches inside the design. From the
coverage check's logs:

.. code-block:: text

   edge_end: margin 1.98 words: n*d*7.518 ns against (p + 164) * 20.0 ns, lowest fullness 90.5% (at least 88%)
   edge_end: the engine waited: 0 eng_clk cycles without a pixel inside lines, 111 between lines, STATUS 10 (underrun 0), 0 pixels differ
   ERROR: the engine waited 111 cycles between lines with a margin of 1.98 words
   edge_beyond: margin -2.55 words: n*d*7.518 ns against (p + 164) * 20.0 ns, lowest fullness 90.3% (at least 88%)
   edge_beyond: the engine never waited: 0 eng_clk cycles without a pixel inside lines, 0 between lines, STATUS 10 (underrun 0), 0 pixels differ
   ERROR: eng_valid never fell inside a line with a margin of -2.55 words

``edge_start`` and ``edge_underrun`` pass. ``edge_end`` and ``edge_beyond`` fail and stay in the
bench as misses, with the causes below.

A cluster at the end of a line
------------------------------

Before the cluster the FIFO stood at its steady level of 223 to 226 words. The cluster drew it down
to 75 words at the line's end, all of them words of the next line. The engine then waited 111 cycles
(2.2 us) until 200 words of the next line had been committed, which cut the rate over the two lines
to 48.6 Mpx/s. Inside each line it never waited.

The running condition bounds runs inside a line, against the 164 words that the line holds at its
start. It says nothing of the next line's start, which needs 200 committed words of its own when the
engine leaves the line. In steady state nearly all of the FIFO's 256 positions are committed or
reserved, so a
run that ends a line may fall behind the engine by about 256 - 200 = 56 words, less the 170 ns
(8.5 words) of the crossing, before the next line starts late. By hand, one-pixel clusters at the
line's end gave the following.

.. list-table::
   :header-rows: 1

   * - One-pixel spans at the end
     - Deficit (words)
     - Waits between lines
   * - 30
     - 48.9
     - 0
   * - 32
     - 52.2
     - 1
   * - 36
     - 58.7
     - 7
   * - 40
     - 65.3
     - 15
   * - 97, and 6 two-pixel spans
     - 162.0
     - 111

The fix belongs in the specification, not in the RTL. The 200-word start level is what gives every
line its 164 words, and the FIFO's size is fixed with the nine memories. A line that ends 164 words
behind leaves fewer than 90 words of the next line committed (75 in ``edge_end``). Starting that
line there would leave a cluster at its own start over 100 words short, the kind of underrun that
``edge_underrun`` shows. The recommended change is a third condition in "Throughput": over every run of consecutive groups
that ends a line, n d * 7.518 ns <= (p + 48) * 20 ns, which holds where the FIFO has filled before
the run. A line too short to fill it needs its whole length counted against the next line's start.

A cluster just beyond the edge
------------------------------

The 164 words are the start level of 200 less 36 words for the longest stall of the commit pointer
behind a depth-7 group (71 cycles) and the crossing. In this cluster, groups of one depth are
issued back to back and finish in issue order, one every few cycles, so the commit pointer never
stands still that long. The level fell by the deficit almost exactly, from 200 words to 38 at its
lowest in ``edge_start`` and 33 in ``edge_beyond``. By hand, with eight two-pixel spans and the
cluster after 210 pixels, the engine first waited at a margin of -35.18 words.

.. list-table::
   :header-rows: 1

   * - One-pixel spans
     - Margin (words)
     - Waits inside the line
   * - 116
     - -30.28
     - 0
   * - 118
     - -33.54
     - 0
   * - 119
     - -35.18
     - 1
   * - 120
     - -36.81
     - 3
   * - 132 (``edge_underrun``)
     - -56.38
     - 22

With 124 one-pixel spans the cluster was placed after 150, 180, 198, 210, 225, 240, 300 and
600 pixels, and the engine waited 0, 0, 7, 8, 6, 4, 0 and 0 cycles.

The RTL is not at fault here. The specification states the two conditions as sufficient for the
bar, and its 36-word allowance covers a mix of depths that this cluster does not contain. The
expectation of ``edge_beyond``, an underrun a few words past the edge, is stronger than the
specification. The recommended change is one sentence in "Throughput" saying that the conditions
are sufficient, and that groups of one depth are held to about 198 words (the start level less the
crossing). The case should then expect no wait, or give way to ``edge_underrun``, which shows the
stated outcome past the design's own edge.

Checks of the bench
-------------------

Three copies of the bench were run by hand on ``+test=edge_start`` with the simulator, and each
failed as it should.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - case expects a wait
     - ``ERROR: eng_valid never fell inside a line with a margin of 1.98 words``, BENCH FAIL
   * - expected pixel 300 of the line changed in its lowest bit
     - ``FIRST MISMATCH: band 0 line 0 x 300 expected e2f5dc got e2f5dd``, BENCH FAIL
   * - the bench itself, run with ``+ones=99 +twos=8``
     - ``ERROR: bench: the cluster's margin of -2.55 words lies outside the case's 0.0 to 8.0``, BENCH FAIL

Sign-off and times
------------------

Each run takes about half a second of wall time in the simulator. ``signoff run
signoff/fsc3_chip.toml --only bench --out build/so_bench -j 3`` passed its 18 items in 54 s, but
that check runs only the twelve runs of the design's own bench, so it did not build this one. The
coverage check builds every extra bench. With ``--only coverage`` it built ``fsc3_edge_tb`` in
Verilator, ran all four runs, and ended in error after 183 s on the first failing run:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 183 s
           error run: run test=edge_end of fsc3_edge_tb does not pass: BENCH FAIL: test edge_end, 1 errors

No coverage figure is given while a run fails. The mutants check (``--only mutants --out
build/so_mut -j 3``) also ran the four runs on the RTL as its own reader takes it, with the same
results, and ended in error after 214 s, because every run must pass with no mutant on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 214 s
           error run: with no mutant on, run test=edge_end of fsc3_edge_tb does not pass on the RTL

The gate-level check runs only the design's twelve runs, in the last whole run as well, so this
bench adds nothing to it. Until the two misses are settled, a whole sign-off of ``fsc3_chip`` gives
no coverage or mutant figure and fails both checks on them.

Not run: the bench on netlists, seeds beyond 4, clusters of mixed depths (which could spend the
36-word allowance), and the whole sign-off.
