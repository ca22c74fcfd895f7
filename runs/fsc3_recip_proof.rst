Clip reciprocal survivor of the derivative
==========================================

The derivative core's mutants check left two survivors. One of them changes the reciprocal table
that the lanes' ClipColor step reads in loop 4 (``u_clip_recip`` in ``fsc_lane``). The mutants
report of ``signoff/fsc3_core.toml`` names it as follows:

.. code-block:: text

   survivor 12 (all): rtl/fsc_lane_reciprocal.v:20: bit 4013 of a constant inverted in
   'TABLE[index*16 +: 16]', in the logic of gen_lane[2].u_lane.u_clip_recip.value

Bit 4013 is bit 13 of entry 250, so the mutant reads 8453 instead of 261 at that entry, in the clip
instance of lane 2 alone. This record covers why that entry is never read, the proof job that
compares the mutated lane with the lane as written, and why that job has not closed.

Why entry 250 is never read
---------------------------

The clip step divides by ``l3_below`` (luminance minus the smallest channel) when ``l3_clip_low``
is set and by ``l3_above`` (largest channel minus luminance) otherwise. The luminance weights are
77, 151 and 28 and add up to 256, and the sum is rounded before it is cut to 8 bits. The luminance
therefore lies between the smallest and the largest channel, and the two differences are largest
for these colors:

.. list-table::
   :header-rows: 1

   * - Divisor
     - Worst color (R, G, B)
     - Luminance
     - Divisor value
   * - ``below``
     - 255, 255, 0
     - (228 x 255 + 128) / 256 = 227
     - 227
   * - ``above``
     - 0, 0, 255
     - (28 x 255 + 128) / 256 = 28
     - 227

In the hue and saturation modes the divisors come from the SetSat triple (top, middle, 0). The top
and middle values sit at two different channels, so their weights add up to at most 228, and both
divisors again stay at or below 227. Every index of the clip instance is thus 227 or less, and
entries 228 to 255 are never read. The bound holds for any register contents that the pipeline
has computed itself, which is the case from the fourth clock after the lane starts.

The proof job
-------------

``make fsc3-recip-equiv`` runs ``tools/recip_equiv.sh`` on the lane sources of ``make fsc3-src``
(``fsc_lane.v`` is not patched by the derivative). The script writes a mutated copy into its
build folder: the reciprocal module is copied under a new name with the mutant's bit inverted in
``TABLE``, and only the clip instance of the lane copy uses it, because the other five instances
read every entry. Nothing of the mutated copy is committed. The script then:

#. synthesizes the lane as written and the mutated lane alike, with every register kept and the
   mutated lane built with the operator choices of the other,
#. proves each netlist equal to its own RTL,
#. compares the mutated netlist with the original netlist, with the divisor bounds of
   ``tools/recip_equiv.lec`` as hints.

The bounds file states the facts above as invariants of the original netlist: both divisors at or
below 227 in loops 1 to 4, the backdrop luminance between the backdrop's smallest and largest
channel, valid channel ranks, and the SetSat sums ``l2_ss_base`` and ``l2_ss_room`` as functions of
``l2_top`` and its rank. The equivalence tool proves every hint it takes, so a wrong bound cannot
make the check pass. ``make fsc3-recip-equiv-case`` makes the same change to entry 200, which the
clip step reads, and passes only when the two netlists are found different.

Results
-------

Every run was pinned to two cores with two threads. Runs 1 to 5 were an earlier form of the script
and jobs written by hand in scratch folders, on the sources of commit ``2b94df1``. Runs 6 and 7 are
``make fsc3-recip-equiv RECIP_CPUS=6-7`` and ``make fsc3-recip-equiv-case RECIP_CPUS=6-7`` at commit
``1cfddb3``. A time with a budget is the time used of that budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Comparison
     - Result
     - Time
   * - 1
     - mutated netlist (registers merged freely) against the lane's RTL, no bounds
     - no answer (exit 2), budget used up
     - 1,760 s of 1,800 s
   * - 2
     - as run 1, with the bounds on the RTL's registers
     - no answer (exit 2), budget used up
     - 1,470 s of 1,500 s
   * - 3
     - as run 2, with the mutated RTL as the first middle netlist
     - no answer (exit 2), budget used up
     - 891 s of 900 s
   * - 4
     - mutated netlist against original netlist, bounds refused (merged rank bits)
     - no answer (exit 2), budget used up
     - 820 s of 900 s
   * - 5
     - as run 4, bounds taken, reset held for 4 clocks
     - no answer (exit 2), step shown, start not shown
     - 1,094 s of 1,200 s
   * - 6
     - ``make fsc3-recip-equiv``, reset held for 8 clocks
     - each netlist equal to its RTL (exit 0, 13 s and 12 s); netlists: no answer (exit 2), step
       shown, start not shown
     - 1,298 s of 1,800 s (netlists)
   * - 7
     - ``make fsc3-recip-equiv-case``, entry 200
     - each netlist equal to its RTL (exit 0, 13 s each); netlists different at ``out_rgba[16]``
       (exit 1)
     - 10 s (netlists), 63 s in all
   * - 8
     - as the netlists of run 6, with registers without reset chosen after the reset
     - no answer (exit 2), step shown, start not shown
     - 857 s of 900 s

Run 6 ended at 19:39 UTC, run 7 at 19:45 UTC and run 8, by hand on run 6's folder, at 20:00 UTC.
The last lines of runs 6 and 7 were:

.. code-block:: text

   recip-equiv: proving the mutated netlist against the original netlist, at most 1800 s (52 s)
   RECIP EQUIV FAIL: the lane with entry 250 bit 13 inverted is not shown equal to the lane: exit 2

   recip-equiv: proving the mutated netlist against the original netlist, at most 1800 s (53 s)
   RECIP EQUIV CASE PASS: the check found entry 200 bit 13 of the clip table different from the lane, in 63 s

The mutant is not proved equal, so ``make fsc3-recip-equiv`` fails and the mutant stays a
survivor. The check does fail on a bad input: with entry 200 changed, the tool found an output
difference within 10 s.

Why the proof has not closed
----------------------------

Runs 1 to 3 compared a netlist with RTL that its synthesis did not start from. The synthesis
stages that let the tool match the lane's multipliers and dividers lead from the mutated RTL, not
from the lane as written, so the tool fell back to a direct search and left the arithmetic
cones undecided. With the bounds, run 2 decided 8,702 of 9,127 obligations of one clock
step and left the rest open when its share of time ran out.

Comparing two netlists built alike removed that problem. From run 5 on, the tool showed all 8,997
obligations of one clock step: the bounds and the register pairing are kept by every clock.
What it did not show is the start. The pipeline registers have no reset, so the bounds hold only
once the pipeline has loaded itself, and the tool did not show that every start of the mutated
lane after the reset leads into that relation. Holding the reset for 8 clocks instead of 4, which
is twice the depth that the bounds need, did not change this. Nor did run 8, which lets the tool
choose the contents of registers without reset after the reset and would have proved less.
Each of these runs ended when its share of the budget ran out, so a longer budget for the start is
the next thing to try, and it was not tried here. A proof that is only shown per clock step is not
a proof of the lane, and it is not reported as one.

Not checked
-----------

The job compares the lane module, which all three lanes instantiate, with the default tag width of
24 bits. Lane 2 is built with a tag width of 1, which changes only the tag delay line. Entries
other than 200 and 250 were not changed. The chip level and the whole core were not compared.
