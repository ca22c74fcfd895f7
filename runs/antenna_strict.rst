Strict antenna check of the chips
=================================

The chip's router checks antennas against the LEF model, and the core enters it as an abstract
with no antenna values. A net that crosses the core's edge is therefore judged by the router on
its chip half only. The kit's KLayout antenna deck reads the whole GDS, but it counts a net as
protected as soon as any source or drain area of more than 0.16 um2 is joined to it, by any metal.
Every driven net has such an area in its driver, so the deck judges almost every net against the
limit with a diode (Ant.e, 20,000 times the gate area) rather than the limit without one (Ant.b,
200).

``scripts/antenna_strict.py`` makes the stricter check a check of the project. It reads the kit's
``antenna.drc``, writes a changed copy into its output folder, runs it with ``klayout -b`` in deep
mode on one GDS and top cell, and reads the report database that the deck writes. It passes only a
layout without markers. A missing or unreadable report, a report without all 31 rules, an exit
code other than 0 and a run past the time-out (4 hours unless ``--timeout`` is given) all fail.

The check is a bound, not the kit's rule. The technology LEF's rule, which the router applies,
credits the diffusion of a driver on the net (``ANTENNACUMDIFFAREARATIO``), and so does the kit's
deck, at any level. The strict check credits only real antenna diodes, joined at or below the level
being judged, so it shows which nets rely on their driver alone and where a diode joins too late.
A count of the driver only at the levels that join it, which lies between the two, was not
written.

How the deck is changed
-----------------------

The copy keeps the kit's layers, connectivity, ratios and limits. It differs in three places:

* Only diffusion under the diode marker (layer 99/31, the deck's ``dantenna`` and ``dpantenna``)
  counts as a diode, with more than 0.16 um2 on the net, as in the kit's own test. A driver's drain
  no longer protects its net.
* The diode is looked for at each metal and via level, on the net as it stands at that level. A
  diode that only a higher metal joins does not protect the levels below it.
* Gates without a real diode at their level and at half the no-diode limit or more are written to
  two extra categories, ``Near.b`` and ``Near.d``. They are printed, but they do not fail the check.

The script also points the copy at the kit's rule values, since the deck finds its JSON files
beside itself. Each edit must match the kit's text the expected number of times, so a changed kit
deck fails the check instead of running unchanged.

Each report holds the gates only. ``scripts/antenna_nets.py`` names the instance pin and the net of
each gate in a report, from the chip's and the core's DEF and the cells' own layout, and writes a
table of the nets (``make -f antenna_strict.mk antenna-strict-nets``, about 12 minutes for both
chips).

Cases
-----

``tests/cases/antenna_strict/make_case.py`` writes ``antenna_strict_cases.gds``, with one top
cell per case. Each cell holds one NMOS gate of 0.2 um2 (Activ and GatPoly) whose poly is joined by
one contact to Metal1, and the Metal1 plate of 20 x 20 um gives a ratio of 2,000 against 200.
``make -f antenna_strict.mk antenna-strict-case`` runs each cell and fails unless every bad cell
fails with exactly its expected line and every good cell passes. It also checks that a missing top
cell and a time-out of 1 s fail. Run on 2026-12-23 at 07:59 UTC, it took 31 s and every case
gave its expected result. The kit's deck was run unchanged on the same cells by hand to show the
difference:

.. list-table:: Cases, markers of each deck
   :header-rows: 1

   * - Cell
     - Net of the gate
     - Kit's deck
     - Strict deck
   * - ``no_diode``
     - plate only
     - 7 (Ant.b_Metal1 to Ant.b_TopMetal2)
     - 7, the same
   * - ``driver_only``
     - plate and the drain of a second NMOS
     - 0
     - 7, the same as ``no_diode``
   * - ``diode_above``
     - plate, and a diode that only Metal2 joins
     - 0
     - 1 (Ant.b_Metal1)
   * - ``real_diode``
     - plate and a 0.5 um2 diode under the marker
     - 0
     - 0
   * - ``small_plate``
     - 0.3 um2 of Metal1, ratio 1.5
     - 0
     - 0

.. code-block:: text

   === antenna_strict driver_only, must fail
   antenna_strict: FAIL 7 markers: Ant.b_Metal1 1, Ant.b_Metal2 1, Ant.b_Metal3 1, Ant.b_Metal4 1, Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1
   CASE PASS: driver_only failed as expected
   === antenna_strict diode_above, must fail
   antenna_strict: FAIL 1 marker: Ant.b_Metal1 1
   CASE PASS: diode_above failed as expected

Chips
-----

Both chips were checked with ``make -f antenna_strict.mk -j2 antenna-strict-chips``, started
together on 2026-12-23 at 04:22 UTC with one KLayout thread each, while other jobs shared the
machine. The GDS files are those in ``build/`` written on 2026-12-22, release 1.2's
``build/chip/fsc_chip.gds`` (23:31 UTC, SHA-256 ``4b445784...``) and release 2.1's
``build/fsc3_chip/fsc_chip.gds`` (23:08 UTC, ``f6cb6fae...``). The kit's deck was then run
unchanged on both by hand, from 05:38 UTC, also one thread each. The strict runs ended at 05:30
and 06:02 UTC. Peak memory is taken from the deck's own log for the strict runs and from the
process's resident size for the kit's.

.. list-table:: Chips, markers of each deck
   :header-rows: 1

   * - Chip
     - Kit's deck
     - Strict deck
     - Failing nets, strict
     - Strict run time, peak memory
   * - release 1.2
     - 8, at two decap cells (74 min, 6.3 GiB)
     - 6,158 on 1,922 gates
     - 649
     - 68.5 min, 8.6 GiB
   * - release 2.1
     - 8, at two decap cells (99 min, 8.8 GiB)
     - 8,957 on 2,779 gates
     - 1,037
     - 100 min, 11.9 GiB

Release 1.2:

.. code-block:: text

   antenna_strict: klayout exited with 0 after 4111 s
   antenna_strict: FAIL 6158 markers: Ant.b_Metal1 4, Ant.b_Metal2 4, Ant.b_Metal3 116, Ant.b_Metal4 264, Ant.b_Metal5 1922, Ant.b_TopMetal1 1922, Ant.b_TopMetal2 1920, Ant.e_TopMetal2 2, Ant.d_TopVia2 4

Release 2.1:

.. code-block:: text

   antenna_strict: klayout exited with 0 after 6010 s
   antenna_strict: Ant.b_Metal3        166  worst ratio 1976.6 against 200
   antenna_strict: Ant.b_Metal5       2779  worst ratio 2002.0 against 200
   antenna_strict: Ant.b_TopMetal2    2777  worst ratio 33649.3 against 200
   antenna_strict: Ant.e_TopMetal2       2  worst ratio 367369.3 against 20000
   antenna_strict: FAIL 8957 markers: Ant.b_Metal1 4, Ant.b_Metal2 4, Ant.b_Metal3 166, Ant.b_Metal4 442, Ant.b_Metal5 2779, Ant.b_TopMetal1 2779, Ant.b_TopMetal2 2777, Ant.e_TopMetal2 2, Ant.d_TopVia2 4

Both chips fail the strict check. Almost all of the failing nets lie inside the core, and they
are ordinary long nets whose only protection is their driver. Of 1,037 failing nets in release
2.1, 1,035 are core nets, and 1,036 have no real diode anywhere. The first level over 200 is
Metal5 for 842 of them, Metal4 for 119 and Metal3 for 74, and Metal1 for the two supplies. 65 of
them end at an SRAM input. Release 1.2 is alike, with 647 core nets (521 first over at Metal5, 35
at an SRAM input). The router passed these nets because the technology LEF raises the cumulative
limit to 3,200 and more once 0.16 um2 of diffusion is on the net (``ANTENNACUMDIFFAREARATIO``),
and the kit's deck passed them because it counts the driver too. The worst core nets are these:

.. list-table:: Worst core nets, strict deck
   :header-rows: 1

   * - Chip
     - Net
     - Load pin
     - Ratio (limit 200)
   * - release 1.2
     - ``net8851``
     - ``hold22000/A`` (``sg13g2_dlygate4sd3_1``)
     - 1,641.7 at Metal5
   * - release 1.2
     - ``u_image_fetch.u_image_ram0._008_``
     - ``rebuffer13929/A`` (``sg13g2_dlygate4sd3_1``)
     - 1,390.9 at Metal5
   * - release 2.1
     - ``net14242``
     - ``rebuffer23520/A`` (``sg13g2_dlygate4sd3_1``)
     - 1,621.5 at Metal5
   * - release 2.1
     - ``u_stack_fetch.u_level_ram0._007_``
     - ``load_slew21118/A`` (``sg13g2_buf_1``)
     - 1,414.4 at Metal5

The full lists are in ``build/antenna_strict/chip_nets.csv`` and ``fsc3_chip_nets.csv``.

The two chip-level nets in each chip are the supplies, at two ``sg13g2_decap_4`` cells in the row
south of the core (``FILLER_ANT_1`` and ``FILLER_ANT_3``), whose gates are tied to VDD and VSS. The
chip's DEF lists them with ``SOURCE DIST``, although the chip's fill step places fill cells only,
and where they were added was not traced. In release 2.1 the VDD gates reach 33,649 and the VSS
gates 367,369, both at TopMetal2. The kit's deck marks the same gates (Ant.e_TopMetal1,
Ant.e_TopMetal2 and Ant.f_TopVia2, 1,191.9 against 500), so the chip GDS of both releases fails
the kit's unchanged deck as well.

.. code-block:: text

   antenna_nets:   failing VSS: ratio 367369.3, first Metal1, real diode on the net, 2 pins: FILLER_ANT_3/VSS (sg13g2_decap_4), FILLER_ANT_1/VSS (sg13g2_decap_4)
   antenna_nets:   failing VDD: ratio 33649.3, first Metal1, no real diode, 2 pins: FILLER_ANT_1/VDD (sg13g2_decap_4), FILLER_ANT_3/VDD (sg13g2_decap_4)
   antenna_nets: 2 nets at the core edge in the report: u_core/eng_clk, u_core/host_data[5]

Nets across the core's edge
---------------------------

No net that crosses the core's edge fails in either chip. In release 1.2 none reaches half the
no-diode limit without a real diode. Release 2.1 places no diode on 27 targets, ``eng_clk`` and
``eng_stall`` into the core and 25 of the engine outputs into their pads' ``c2p`` inputs. Four of
them reach half the limit, none of them has a real diode, and all stay under 0.57 of it:

.. list-table:: Targets of release 2.1 at half the limit or more, strict deck
   :header-rows: 1

   * - Net
     - Gate
     - Ratio (limit 200)
   * - ``eng_clk_core``
     - ``u_core/u_eng_clk_mux.u_cell/A0``
     - 113.9 (32.4 on Metal4, 79.0 on Metal5)
   * - ``eng_data_core[22]``
     - ``u_pad_eng_data_22/c2p``
     - 111.0
   * - ``eng_data_core[21]``
     - ``u_pad_eng_data_21/c2p``
     - 110.6
   * - ``eng_data_core[19]``
     - ``u_pad_eng_data_19/c2p``
     - 100.5

The other 23 stay under 100 at every level. On ``host_data[5]`` the
chip's diode ``ANTENNA_u_core_15`` stands 8.8 um from the core pin but joins only at Metal5, so
the core's ``input8130/A`` sees 173.5 through Metal4 without it, 0.87 of the limit.

Not done or not checked
-----------------------

* No layout was changed. The two ``sg13g2_decap_4`` cells fail the kit's own deck in both chips
  and stay in as an open item. Removing them, or keeping decaps out of the cells that fill the
  rows after the antenna repair, needs the chips routed and signed off again. Under the strict rule
  the core would need diodes on about 1% of its nets, and the router would have to be run against
  that rule.
* The late-change chip (``build/chip_eco``) was not checked.
* ``make signoff`` does not run this check.
* The release notes report a run by hand of an earlier stricter deck that marked nothing on an
  earlier chip GDS. That deck is not kept, so the difference from these results was not traced.
* A gate under half a limit is not in the report, so the ratios of the 23 other targets are known
  only to be below 100.
* ``scripts/antenna_nets.py`` follows each gate through its cell's layout up to Metal4 to find the
  pin. Inside the supply pads it reaches the pad's own resistor terminals, so their clamp gates
  (at 104 to 150, under the limit) are listed as inside the pad rather than on a net.
