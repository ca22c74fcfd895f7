Density fill and the sign-off parasitics
========================================

Each core gets its density fill after routing. ``flow/core/fill.py`` (``core_fill`` in
``flow/core/core.mk``) draws it into the streamed GDS, on datatype 22 of each layer, and writes
``6_final.gds``. The chip's own fill is drawn the same way by ``flow/chip/fill.py``. The routed DEF
is written before that and never sees the fill. The sign-off command reads the routed DEF into its
layout database (``layout/final.odb`` of each run) and extracts the parasitics from that
database, with the kit's ``IHP_rcx_patterns.rules`` and its own cut resistances. The sign-off
parasitics therefore leave the fill out. Taken as grounded metal, the fill would cost the
two-lane cores up to 0.21 ns of their 0.38 ns of functional setup slack at ``slow_1p08V_125C``,
and release 2.0's +0.024 ns scan input path would miss by 0.038 ns. Both figures are upper bounds.

The cores are the two-lane frozen core and its late-change core of release 1.1, and the three-lane
core of release 2.0. Release 1.1 keeps release 1.0's routed DEFs byte for byte (same SHA-256 for
``base/6_final.def`` and ``late_eco/6_final.def``) and changes only the fill, which now runs the
spaced passes on Metal2 to Metal5. Its parasitics and timing are therefore those of the release 1.0
sign-off runs ``fsc_core`` and ``fsc_core_eco``, and only its GDS is new.

Fill in the sign-off parasitics
-------------------------------

The sign-off parasitics of the cores and chips contain no fill. The evidence comes from the
layouts themselves:

.. list-table:: Fill in the layouts that the sign-off extraction reads
   :header-rows: 1

   * - Run
     - Routed DEF
     - Sign-off database
     - Extracted again without fill
     - Fill shapes in the GDS
   * - ``fsc_core``
     - no ``FILLS`` section, ``SPECIALNETS 2`` (VDD, VSS)
     - 0 fill shapes, special nets VDD (45,356 shapes) and VSS (45,795)
     - every net's capacitance equal to the sign-off SPEF
     - 894,490 (release 1.1)
   * - ``fsc_core_eco``
     - no ``FILLS`` section, ``SPECIALNETS 2`` (VDD, VSS)
     - 0 fill shapes, special nets VDD and VSS only
     - every net's capacitance equal to the sign-off SPEF
     - 894,243 (release 1.1)
   * - ``fsc3_core``
     - no ``FILLS`` section, ``SPECIALNETS 2`` (VDD, VSS)
     - 0 fill shapes, special nets VDD (53,803 shapes) and VSS (54,461)
     - every net's capacitance equal to the sign-off SPEF
     - 1,035,225
   * - ``fsc_chip``
     - no ``FILLS`` section, the core as one block
     - 0 fill shapes, special nets for the supplies and the pad signals, these without shapes
     - SPEF equal apart from its date and unit lines
     - 1,382,088 (release 1.0, 895,058 of them in the core)
   * - ``fsc3_chip``
     - no ``FILLS`` section, the core as one block
     - 0 fill shapes, special nets for the supplies and the pad signals, these without shapes
     - SPEF equal apart from its date and unit lines
     - 1,577,671 (1,039,478 of them in the core)

The counts of the cores are of their metal fill, those of the chips include the Activ and GatPoly
fill. The sign-off extraction reads nothing but ``layout/final.odb``, which the sign-off export
wrote from the routed DEF. No database holds a fill object. The cores' only special nets are the
supplies, whose shapes are the power grid. When you extract a database again with the same rules
and cut resistances and without any fill (``scripts/fill_extract.tcl``), you get the sign-off SPEF
back. For the cores every net's total capacitance is equal, and for ``fsc_core`` the whole file is
equal line for line apart from its date, once it carries the sign-off SPEF's units. The chips'
files differ in the date and in the unit line, whose 1.12 pF is the slow corner's scale. At the
chips the core is one block with its LEF abstract, so the chip's extraction sees neither the
core's fill nor the chip's own.

Fill-to-metal distance
----------------------

``scripts/fill_shapes.py`` measures the least Euclidean distance between the fill (datatype 22) and
the drawn metal and pins (datatypes 0 and 2) of each layer, over the whole filled core GDS. The
drawn metal contains the routed wires, the cells' own metal and the memories' metal, so the
distance to the signal wires is at least the figure below. The search runs in hierarchical mode
and is checked against the flat shapes around the closest places.

.. list-table:: Least fill-to-metal distance, measured (um)
   :header-rows: 1

   * - Layer
     - Keep-out in ``fill.py``
     - Frozen core, release 1.1
     - Late-change core, release 1.1
     - Core, release 2.0
     - Frozen core, release 1.0
   * - Metal1
     - 0.43
     - 0.430 (111,290 places)
     - 0.430 (111,267)
     - 0.430 (138,749)
     - 0.430 (111,290)
   * - Metal2
     - 0.43
     - 0.430 (93,529)
     - 0.430 (93,542)
     - 0.430 (191,677)
     - 0.430 (94,067)
   * - Metal3
     - 0.43
     - 0.430 (81,288)
     - 0.430 (81,247)
     - 0.430 (104,188)
     - 0.430 (81,548)
   * - Metal4
     - 0.43
     - 0.430 (75,190)
     - 0.430 (75,270)
     - 0.430 (105,069)
     - 0.430 (75,352)
   * - Metal5
     - 0.43
     - 0.430 (86,648)
     - 0.430 (86,820)
     - 0.430 (104,372)
     - 0.430 (86,680)
   * - TopMetal1
     - 3.05
     - 3.050 (6,065)
     - 3.050 (6,065)
     - 3.050 (6,924)
     - 3.050 (6,065)
   * - TopMetal2
     - 3.05
     - no TopMetal2 metal in the core
     - no TopMetal2 metal in the core
     - no TopMetal2 metal in the core
     - no TopMetal2 metal in the core

Every layer keeps exactly its keep-out and no fill shape comes closer. A count of places is the
number of fill and metal edge pairs at the least distance. The script prints three of these places
for each layer. On Metal2 to Metal5 the metal there includes routed signal nets (``net21304`` on
Metal2 and ``net9998`` on Metal5 of the frozen core, ``gen_lane[0].u_lane.l2_source[8]`` on
Metal3 of release 2.0's core), so the signal wires themselves come as close as the keep-out. On
Metal1 the three places are at cells and rails, and on TopMetal1 at the power straps. Signals use
Metal1 to Metal5 only. The core has no drawn TopMetal2, so its TopMetal2 fill is held only by the
reserved bands of the chip's straps.

A first version of the script reported 0 um on Metal2 and Metal4 of release 2.0's core. Those were
corner-to-corner pairs 0.44 um apart, for which KLayout's ``EdgePair.distance`` returns 0. The
script now takes the distance from the end points of the two edges.

How the estimate is made
------------------------

The figures below are an estimate. The fill is treated as grounded metal. ``fill_extract.tcl``
reads the sign-off database, adds every fill rectangle of the GDS as a wire of one extra special
net of type GROUND, and extracts it with the sign-off rules and cut resistances. The extractor
takes the shapes of every supply net as grounded context, both beside a wire and on the layers
above and below it, so the fill enters the same coupling and fringe tables as the power grid. The
new SPEF gets the sign-off SPEF's units, which carry the slow corner's capacitance scale of 1.12.
``fill_timing.tcl`` then times the core on the sign-off SPEF and on the filled one, with the
libraries, constraints, propagated clocks, on-chip variation and checks of the sign-off timing
run. Two memory views of the platform give their load limit in farads, which the timer would read
as picofarads, so they are read from copies in picofarads, as in the sign-off run. The difference
between the two timings is the estimate.

Real fill floats. Its capacitance to a wire is in series with its capacitance to everything else,
so floating fill adds less than grounded fill, and the figures are an upper bound. The baseline on
the sign-off SPEF gives the sign-off slack of every path below to 0.0 ps, and the run fails beyond
5 ps.

Grounded fill raises the total net capacitance of the frozen core from 485,693 fF to 569,950 fF
(+17.4%), of the late-change core from 486,449 fF to 570,772 fF (+17.3%), and of release 2.0's
core from 801,368 fF to 919,323 fF (+14.7%).

Results
-------

Slack is setup slack at ``slow_1p08V_125C`` in nanoseconds. The added delay is the sign-off slack
less the slack with grounded fill, so it contains the change in the clock tree's arrivals too.

.. list-table:: Frozen core, release 1.1 (estimate, grounded fill, ns)
   :header-rows: 1

   * - Path
     - Mode
     - Sign-off slack
     - Added delay
     - Slack with fill
   * - ``gen_lane[1].u_lane.p1_alpha[3]`` to ``p2_straight[14]``
     - func
     - +0.3844
     - 0.1647
     - +0.2197
   * - ``gen_lane[1].u_lane.p1_alpha[3]`` to ``p2_straight[15]``
     - func
     - +0.3928
     - 0.1655
     - +0.2273
   * - ``gen_lane[1].u_lane.backdrop_recip[11]`` to ``l1_distances[23]``
     - func
     - +0.4775
     - 0.1161
     - +0.3614
   * - ``gen_lane[0].u_lane.l2_top[3]`` to ``l3_setlum_luma[7]``
     - func
     - +0.4931
     - 0.1029
     - +0.3902
   * - ``gen_lane[0].u_lane.backdrop_color[8]`` to ``l1_backdrop_terms[13]``
     - func
     - +0.6516
     - 0.4801
     - +0.1715 (worst with fill)
   * - ``scan_lockup_7_0`` to ``u_ring.eng_soft_reset`` (SCD)
     - shift
     - +18.3615
     - 0.2319
     - +18.1296
   * - ``scan_lockup_7_1`` to ``u_host_rx.write_data[5]`` (SCD)
     - shift
     - +18.7345
     - 0.0759
     - +18.6586
   * - ``u_output.prefetch[0][19]`` to ``scan_lockup_7_1`` (D)
     - shift
     - +18.8786
     - 0.1188
     - +18.7598

.. list-table:: Late-change core, release 1.1 (estimate, grounded fill, ns)
   :header-rows: 1

   * - Path
     - Mode
     - Sign-off slack
     - Added delay
     - Slack with fill
   * - ``gen_lane[1].u_lane.p1_alpha[3]`` to ``p2_straight[14]``
     - func
     - +0.3847
     - 0.1647
     - +0.2200
   * - ``gen_lane[1].u_lane.p1_alpha[3]`` to ``p2_straight[15]``
     - func
     - +0.3932
     - 0.1656
     - +0.2277
   * - ``gen_lane[1].u_lane.backdrop_recip[11]`` to ``l1_distances[23]``
     - func
     - +0.4775
     - 0.1161
     - +0.3614
   * - ``gen_lane[0].u_lane.l2_top[3]`` to ``l3_setlum_luma[7]``
     - func
     - +0.4931
     - 0.1029
     - +0.3902
   * - ``gen_lane[0].u_lane.backdrop_color[8]`` to ``l1_backdrop_terms[13]``
     - func
     - +0.6511
     - 0.4682
     - +0.1829 (worst with fill)
   * - ``scan_lockup_7_0`` to ``u_ring.eng_soft_reset`` (SCD)
     - shift
     - +18.3615
     - 0.2322
     - +18.1294
   * - ``scan_lockup_7_1`` to ``u_host_rx.write_data[5]`` (SCD)
     - shift
     - +18.7344
     - 0.0758
     - +18.6587
   * - ``u_output.prefetch[0][19]`` to ``scan_lockup_7_1`` (D)
     - shift
     - +18.8786
     - 0.1191
     - +18.7595


.. list-table:: Core of release 2.0 (estimate, grounded fill, ns)
   :header-rows: 1

   * - Path
     - Mode
     - Sign-off slack
     - Added delay
     - Slack with fill
   * - ``host_data[6]`` to ``u_stack_fetch.level_data[3][29]`` (SCD)
     - func
     - +0.0241
     - 0.0619
     - -0.0379 (worst with fill)
   * - ``gen_lane[1].u_lane.p2_straight[3]`` to ``p3_above[7]``
     - func
     - +0.2796
     - 0.2700
     - +0.0096
   * - ``u_image_fetch.u_image_ram0`` (``A_DOUT[12]``) to ``bank0_q[12]``
     - func
     - +0.2936
     - 0.0868
     - +0.2068
   * - ``u_edge_decoder.u_edge_ram1`` (``A_DOUT[45]``) to ``read_data1[40]``
     - func
     - +0.3089
     - 0.0740
     - +0.2349
   * - ``u_output.finish_read[1]`` to ``select_rgba[7]``
     - func
     - +0.3151
     - 0.2771
     - +0.0380
   * - ``u_output.gen_commit_sync[7].u_sync.stable`` to ``scan_lockup_7_1`` (D)
     - shift
     - +17.5320
     - 0.0607
     - +17.4713
   * - ``scan_lockup_7_2`` to ``u_ring.frame[14]`` (SCD)
     - shift
     - +17.8333
     - 0.0902
     - +17.7431
   * - ``scan_lockup_7_0`` to ``u_ring.u_req_eng_sync.stable`` (SCD)
     - shift
     - +18.0360
     - 0.1883
     - +17.8478

Margin
------

The frozen and late-change cores keep their margin. Their worst functional slack falls from
+0.3844 ns to +0.1715 ns and from +0.3847 ns to +0.1829 ns, and scan shift keeps over 18 ns. The
functional worst path moves to ``gen_lane[0].u_lane.backdrop_color[8]`` to
``l1_backdrop_terms[13]``, where one ``sg13g2_inv_1`` (``rebuffer13451``) drives 164 fF in the
sign-off parasitics and 231 fF with fill. Its slew goes from 1.03 ns to 1.45 ns, and that stage
alone adds 0.30 ns (columns: load in fF, slew, delay, arrival):

.. code-block:: text

   sign-off:   164.1122    1.0305    0.8329    3.6328 ^ rebuffer13451/Y (sg13g2_inv_1)
   with fill:  231.4250    1.4468    1.1282    4.1395 ^ rebuffer13451/Y (sg13g2_inv_1)

Release 2.0 has no margin against this bound. Its +0.024 ns path is the scan input bound in
functional mode, from ``host_data[6]`` to the scan input (SCD) of
``u_stack_fetch.level_data[3][29]``, held by the 7.5 ns ``set_max_delay`` from ``host_clk`` to
``clk``. Grounded fill adds 0.0619 ns to it, so its slack would be -0.0379 ns. About half of that
(0.029 ns) is the later arrival of ``host_clk`` at ``u_host_rx.upper_data[10]``, from which the
constraints count the host's input delay, and the rest is the input buffer chain:

.. code-block:: text

   sign-off:   0.0694    0.0016    0.6456 ^ u_host_rx.upper_data[10]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
               0.0441    0.0133    7.1475 v u_stack_fetch.level_data[3][29]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
   with fill:  0.0720    0.0017    0.6744 ^ u_host_rx.upper_data[10]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
               0.0501    0.0153    7.2084 v u_stack_fetch.level_data[3][29]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)

The lane path ``p2_straight[3]`` to ``p3_above[7]`` would keep +0.0096 ns, the output select path
+0.0380 ns, and the image memory read from ``u_image_ram0`` to ``bank0_q[12]`` +0.2068 ns. Floating
fill costs less than this bound, but how much less was not computed, so the +0.024 ns of release
2.0 is not shown to survive the fill. With fill the timer also counts slew violations against the
libraries' limits where the sign-off parasitics have none: two in each mode of release 2.0's core
and one in each mode of both release 1.1 cores.

The estimate has these limits:

* The fill is grounded. Floating fill adds less to each net, and it also couples neighbouring nets
  to each other, which this model leaves out.
* The fill is extracted with the wire pattern tables of the kit's rules, which were fitted to
  routed wires, not to fill squares and strips.
* The frozen core on release 1.0's fill gives the same functional figures to 0.1 ps (worst +0.1715
  ns), so the spaced passes of release 1.1 change nothing that this model can see.

Runs
----

The scripts are those of commit ``10add87``, and the path lists those of ``c3f4681``, which added
the backdrop and output select paths to the functional lists. The runs took place on 2026-12-21
between 23:15 and 23:58 UTC, with one thread for each process:

.. code-block:: text

   make fill-parasitics FILL_NAME=fsc_core FILL_MODE=func \
     FILL_GDS=<release 1.1 core/results/ihp-sg13g2/fsc_core/base/6_final.gds> \
     FILL_DEF=<release 1.0 base/6_final.def> FILL_SIGNOFF=<release 1.0 signoff/fsc_core> \
     FILL_ARGS="--check-extraction --timing-jobs 1"

The other runs differ in ``FILL_MODE=shift``, in ``FILL_NAME=fsc_core_eco`` with ``late_eco`` and
the ``fsc_core_eco`` sign-off run, and in ``FILL_NAME=fsc3_core`` with release 2.0's core GDS, DEF
and ``fsc3_core`` sign-off run. The frozen core was also run on release 1.0's GDS, for the last
column of the distance table. Each run ends with lines such as these:

.. code-block:: text

   fill_parasitics: baseline within 0.0 ps of the sign-off run (tolerance 5.0 ps)
   fill_parasitics: estimate func host_scan_input: slack 0.0241 ns, with fill -0.0379 ns, +61.9 ps
   fill_parasitics: with fill the worst func path is host_data[6] to u_stack_fetch.level_data[3][29]$_DFF_P_/SCD, -0.0379 ns
   fill_parasitics: PASS

The chips were checked with ``scripts/fill_extract.tcl`` alone, without fill, on the sign-off
databases of ``fsc_chip`` and ``fsc3_chip`` (23:39 UTC), and each SPEF compared with the sign-off
SPEF by ``diff``. ``make fill-parasitics-case`` shows the script failing on a missing GDS, an
unreadable SPEF, a net that does not match and a baseline 7 ps from the sign-off slack.

Release 1.1's core GDS files are dated 22:38:52 (``base``) and 22:50:53 (``late_eco``) on
2026-12-21. Both ``6_fill.log`` files end with the fill's ``wrote`` line and show the spaced passes
on Metal2 to Metal5 ("left out for space"). The files were copied before use and the copies
checked by SHA-256.

Not run
-------

* Floating fill. No figure between the grounded bound and no fill was computed.
* Hold at ``fast_1p32V_m40C``, the typical corner, and setup at any corner but the slow one.
* The chips' own fill on the chips' top-level nets, and flat timing across core and chip with fill.
* The sign-off command itself. Its figures are quoted from the release 1.0 runs.
