Runs
====

Each row is one run of the core flow that decided something. Slack is at the slow corner
(``slow_1p08V_125C``, maximum RC) with 5% derate and 0.225 ns setup uncertainty, hold at the fast
corner (``fast_1p32V_m40C``, minimum RC), as the flow's own final report gives them. Figures marked
"flow" are the flow's; sign-off figures are in the run records below and in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area
   * - 1, three lanes
     - uncommitted three-lane RTL (two lanes from ``3032c25``)
     - detailed placement
     - -0.172
     - -3.546
     - not repaired
     - 0.099 (placement)
     -
     - 83,753 cells, 51.4%
   * - 2, two lanes
     - ``62a50af``
     - detailed route
     - -0.227
     - -3.07
     - +0.056
     - 0
     - 0
     - 70,724 cells, 55.6%
   * - 2, ECO stage
     - ``62a50af``
     - ECO on the routed database
     - -0.225
     - -3.09
     - +0.121
     - 0
     - 0
     - 55.6%
   * - 3, rebalanced loop
     - ``02a3fc2``
     - GDS and views
     - +0.470
     - 0
     - +0.059
     - 1 track over the reserve, none short
     - 0
     - 70,154 cells, 55%
   * - 4, rows cut clear of the macros
     - ``02a3fc2``, flow ``c99cbff``
     - GDS, views, core SIGNOFF PASS
     - +0.477 (sign-off +0.384)
     - 0
     - +0.063 (sign-off +0.037)
     - 1 track over the reserve, none short
     - 0
     - 70,031 cells, 56.3%
   * - 5, filled core, ``make signoff``
     - ``02a3fc2``, flow ``257b5a4``
     - GDS with fill, views by corner and mode, SIGNOFF PASS of both levels
     - +0.477 (sign-off +0.384)
     - 0
     - +0.063 (sign-off +0.037)
     - 1 track over the reserve, none short
     - 0
     - 70,031 cells, 56.3%
   * - 6, late change ECO on run 5
     - ``02a3fc2`` with ``eco/rtl.patch``, flow ``257b5a4``
     - ECO, GDS with fill, views, SIGNOFF PASS of both levels
     - +0.477 (sign-off +0.385)
     - 0
     - +0.064 (sign-off +0.038)
     - 57 nets routed again
     - 0
     - 70,061 cells (30 added), 56.3%

Run 3 passed through placement at +0.199 ns, after the clock tree at +0.402 ns and after global
routing at +0.519 ns, all at the slow corner, and shift mode met setup by 18.5 ns.

Three-lane derivative
---------------------

The derivative's runs, on release 1.0's RTL with ``eco/rtl.patch`` and ``fsc3/rtl.patch`` (frozen at
``8e3face``), figures as above.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area
   * - D1, free placement
     - uncommitted
     - placement
     - +0.114 (ideal clocks)
     - 0
     - not repaired
     -
     -
     - lanes out of order
   * - D2, lanes fenced
     - ``d647d5a`` without the spare gathering
     - GDS and views, first whole runs
     - +0.148
     - 0
     - +0.080
     - 0
     - 0
     - 95,755 cells, 55.5%
   * - D3, spares gathered, shift-mode hold
     - ``9e7a838``
     - GDS and views, the whole runs of ``make signoff``
     - +0.241
     - 0
     - +0.096
     - 2 tracks over the reserve, none short
     - 0
     - 94,825 cells, 55.5%
   * - D4, rows cut 2.0 um, shift-mode arrival 2.6 ns for ``host_data[3:0]``
     - ``c71a9be`` with the rows cut 2.0 um clear of the macros' ends
     - timing ECO on the routed database
     - +0.010 routed, +0.105 after the ECO
     - 0
     - +0.067 routed, +0.114 after the ECO
     - none short
     - 0
     - not kept: the cut left the N-well gap of the north macros as it was
   * - D5, rows cut 2.5 um, timing ECO, Activ and dense Metal2 fill
     - ``262d77b``
     - GDS and views after the ECO, whole runs of ``make signoff-fsc3``
     - -0.011 routed, +0.108 after the ECO
     - 0
     - +0.087 routed, +0.139 after the ECO
     - none short
     - 0
     - 99,861 cells, 56.4%
   * - D6, release 2.0: D5 with Metal3 to Metal5 fill strips spaced
     - ``d8eb3ae``
     - GDS and views, the whole runs of ``make signoff`` and the release runs
     - -0.011 routed, +0.108 after the ECO
     - 0
     - +0.087 routed, +0.139 after the ECO
     - none short
     - 0
     - 99,861 cells, 56.4%

Records
-------

* :doc:`first_synthesis`: the cell count that set two lanes.
* :doc:`lane_loop`: the routed miss in the lanes' second loop stage and the rebalanced loop.
* :doc:`core_signoff`: the core's whole sign-off runs, the N-well spacing at the SRAMs' edges, and
  the passing run.
* :doc:`chip_signoff`: the chip's whole sign-off runs and the fixes to its configuration and layout.
* :doc:`density_fill`: the density fill of both levels, by layer, region and window.
* :doc:`late_change_eco`: the late change, its test, the ECO on the frozen core and its figures.
* :doc:`signoff_run`: the ``make signoff`` runs from a clean checkout, with the verdicts of every
  configuration.
* :doc:`release2_signoff`: the ``make signoff`` run of both releases that release 2.0's figures come
  from, with the derivative's recorded and release runs.
* :doc:`fsc3_first_pass`: the derivative's first synthesis, floorplan and first full pass.
* :doc:`fsc3_workload_seeds`: the derivative's workload for seeds 1 to 20 (generated).
* :doc:`fsc3_closure`: the causes and fixes of the first pass's misses, the derivative's timing
  ECO, and the whole runs of ``make signoff-fsc3`` that judged them.
* :doc:`fsc3_floorplan_as_built`: where the derivative's units were placed, and the slack, length and
  cells of its broadcast paths.
* :doc:`fsc3_edge_conditions`: the derivative's throughput with clusters of short spans at the edge
  of the running condition, and its two misses.
* :doc:`fsc3_recip_proof`: the proof job for the derivative's clip reciprocal survivor, which has
  not closed, and its failing case.
* :doc:`fsc3_fill_spacing`: fill strips under the kit's fill space in the derivative's core, the
  fix, and the kit's maximal deck over the whole core.
* :doc:`release11_layout`: release 1.1's fill and supply joints, its routed DEFs against release
  1.0's, the filler rules and density of both releases, current density and IR drop, and the
  whole runs of its four configurations.
* :doc:`release11_signoff`: the ``make signoff`` run of both releases from a fresh clone that
  release 1.1's and release 2.0's figures come from, with its two attempts.
* :doc:`release12_signoff`: the three port defects with their bench runs before and after, the
  clock gates and their power, the first recorded run's failures and what mended them, the
  derivative's timing ECO, scan shift on the final netlists, and the recorded and release runs
  of releases 1.2 and 2.1.
* :doc:`antenna_strict`: the kit's antenna deck and a stricter copy of it on both chips, with the
  cases that the stricter check must fail.
* :doc:`fill_parasitics`: why the sign-off parasitics hold no fill, the fill's measured distance to
  the metal, and an estimate of what grounded fill does to each core's worst setup and hold paths.
* :doc:`kit_decks`: the chips' TopMetal2 straps against the core's fill and the ring's wire space,
  the fixes, the kit's main and maximal decks over each chip as a whole, and the recorded runs of
  the chips as laid out again.

``signoff.csv`` holds the main figures of the six configurations' recorded whole runs of
``runs/kit_decks.rst``, written by the sign-off command's ``--record``. ``fsc_chip.png`` and
``fsc_core.png`` are drawn from the final GDS by ``make pictures``, and ``fsc3_chip.png`` and
``fsc3_core.png`` by ``make fsc3-pictures``; the chip pictures from the layouts of that run, the
core pictures from those of ``runs/release12_signoff.rst``, which are the same. ``fsc_core_units.png`` and ``fsc3_core_units.png`` show both final cores coloured by
unit and are drawn by ``make unit-pictures``.
