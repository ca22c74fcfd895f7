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
At ``fast_1p32V_m40C`` the same fill moves the worst hold slack of the two-lane cores from +0.037 ns
to +0.076 ns and that of release 2.0 from +0.109 ns to +0.091 ns in scan shift. For hold these
figures are no bound, because the fill slows the clock tree as well as the data paths.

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

Hold at the fast corner
-----------------------

The sign-off SPEF files of the three corners are one extraction. They differ only in the
``*C_UNIT`` line (1.12 pF at ``slow_1p08V_125C``, 1 pF at ``typ_1p20V_25C`` and 0.88 pF at
``fast_1p32V_m40C``), and ``*R_UNIT`` is 1 ohm in all three, so only the capacitance is scaled. The
hold estimate therefore reuses the raw extractions of the setup estimate and gives them the fast
SPEF's units. Without fill and with those units, the extraction equals the sign-off fast SPEF of
each core line for line apart from its date (2,831,884 lines in the frozen core, 2,833,268 in the
late-change core and 4,030,520 in release 2.0's core). The raw extractions were copied from the
setup runs and checked by SHA-256. The sign-off databases, DEFs and GDS files of release 1.1 and
release 2.0 have the same SHA-256 as the copies that the setup runs read, and their SPEF files
differ from those copies only in the date.

With ``FILL_CHECK=hold`` the script times hold at ``fast_1p32V_m40C`` as the sign-off timing run
does, with the fast views of the cells, pads and memories, the functional or scan shift
constraints, propagated clocks, 5% on-chip variation and the sign-off role ``fast``. The memories
have no -40 C view and are timed with their -55 C view, as in the sign-off run, so the figures of
paths into or out of a memory are estimates on that account too. The endpoints are not listed by
hand. The script takes the 20 worst hold endpoints from the sign-off run's own timing table, and
the baseline must give the worst hold slack of ``report.json`` and every hold endpoint of the
sign-off run within 5 ps. Every run matched all of its 17,008 to 20,264 endpoints to 0.0 ps.

The script splits the change of each endpoint's slack into four parts: the later arrival of the
clock at the register or memory that starts the path (launch), the later arrival of the clock at
the end (capture), the data path's own delay, and the rest, which is the library's hold time and
the clock reconvergence pessimism. The slack changes by launch plus data less capture, plus the
rest.

Grounded fill is no bound for hold. It slows the clock tree as well as the data paths, and a later
capture clock takes hold slack away where a slower data path adds it. Floating fill adds less to
every net, but not in the same proportion on clock and data nets, so the hold slack with real fill
is not shown to lie between the two columns below.

.. list-table:: Worst hold slack at ``fast_1p32V_m40C`` (estimate, grounded fill)
   :header-rows: 1

   * - Core
     - Mode
     - Sign-off
     - With fill
     - Worst endpoint with fill
     - Endpoints that lose slack
     - Clock later at the median endpoint (capture, launch)
   * - Frozen, release 1.1
     - func
     - +0.0370 ns
     - +0.0758 ns
     - ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``
     - 749 of 17,008
     - 58.2 ps, 52.4 ps
   * - Frozen, release 1.1
     - shift
     - +0.0370 ns
     - +0.0759 ns
     - ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``
     - 798 of 17,087
     - 58.3 ps, 53.2 ps
   * - Late-change, release 1.1
     - func
     - +0.0375 ns
     - +0.0758 ns
     - ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``
     - 743 of 17,008
     - 58.2 ps, 52.1 ps
   * - Late-change, release 1.1
     - shift
     - +0.0376 ns
     - +0.0759 ns
     - ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``
     - 792 of 17,087
     - 58.3 ps, 53.2 ps
   * - Release 2.0
     - func
     - +0.1337 ns
     - +0.1317 ns
     - ``gen_lane[2].u_lane.l3_result_alpha[5]$_DFF_P_/SCD``
     - 1,496 of 20,185
     - 91.4 ps, 83.0 ps
   * - Release 2.0
     - shift
     - +0.1092 ns
     - +0.0907 ns
     - ``u_ring.u_underrun_sync.meta$_DFF_PN0_/D``
     - 1,549 of 20,264
     - 91.5 ps, 82.5 ps

Both clocks arrive later with fill at every endpoint of the release 1.1 cores (capture by 8.8 to
77 ps, launch by 0.7 to 71 ps). The capture clock moves more than the launch clock at 96% to 97%
of the endpoints of release 1.1 and at 93% to 94% of those of release 2.0, counted from the runs'
timing tables. The clock part alone therefore takes hold slack away, 5.5 ps at the median endpoint
of release 1.1 and 8.6 ps in release 2.0. The worst endpoints of release 1.1 are memory inputs,
whose data paths slow by 8.5 to 95 ps, more than the clock part takes, so the worst hold slack rises
from +0.037 ns to +0.076 ns. The largest loss in release 1.1 is 14.5 ps in functional mode
(``u_image_fetch.bank1_q[0]``, +1.708 ns) and 22.1 ps in scan shift (the reset input of
``u_rst_ring.meta`` from ``rst_n``, +0.320 ns), both on endpoints with a wide margin. In scan shift
the ring's synchronizers lose 6 to 11 ps and come within the 20 worst endpoints, at +0.081 ns and
above.

In release 2.0 the capture clock arrives 91 ps later at the median endpoint, the launch clock 82 to
83 ps. The worst endpoints are short paths between registers whose data paths change by 0.7 to
11 ps, most by less than 4 ps, so the clock part decides. The worst functional slack falls by
2.0 ps to +0.1317 ns. In scan shift the ring's synchronizers lose up to 34 ps, because their
capture clock moves 91 ps and the launch clock of most of them 54 to 63 ps, and the worst slack
falls from +0.1092 ns to +0.0907 ns at ``u_ring.u_underrun_sync.meta``. The largest loss is
40.7 ps, on the scan input of ``gen_lane[1].u_lane.p2_color[19]`` (+0.200 ns to +0.159 ns). The
lane's ``p3_color`` inputs lose 36 to 40 ps and come within the 20 worst in functional mode, at
+0.134 ns and above. Every hold slack of the three cores stays positive with grounded fill, after
the 50 ps hold uncertainty.

The launch time is the earliest rising arrival at the starting register's clock pin. In release
2.0's scan shift it changes by -15.5 to +199.7 ps over all endpoints, both extremes at registers of
the ring, whose data arrivals move with it (-16.4 ps and +172.3 ps). The cause of that spread was
not examined. The 20 worst endpoints of each sign-off run, with their parts in ps:

.. table:: Frozen core, release 1.1, functional mode (estimate, grounded fill, slack in ns, changes in ps)

   ================================================  ========  =========  ======  ======  =======  =====
   Endpoint                                          Sign-off  With fill  Change  Launch  Capture  Data
   ================================================  ========  =========  ======  ======  =======  =====
   ``u_stack_fetch.u_level_ram1.u_macro/A_DIN[47]``  +0.0370   +0.1348    +97.7   +51.9   +64.5    +94.6
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``  +0.0502   +0.0758    +25.6   +55.0   +59.9    +25.4
   ``u_output.u_out_fifo.u_macro/B_ADDR[5]``         +0.0653   +0.1060    +40.7   +11.8   +14.8    +31.2
   ``u_output.u_out_fifo.u_macro/A_DIN[11]``         +0.0679   +0.0946    +26.8   +52.8   +55.7    +24.6
   ``u_output.u_out_fifo.u_macro/A_DIN[13]``         +0.0772   +0.0912    +14.1   +53.4   +55.7    +11.0
   ``u_edge_decoder.u_edge_ram0.u_macro/A_DIN[17]``  +0.0779   +0.1088    +30.9   +57.5   +66.1    +35.4
   ``u_image_fetch.u_image_ram1.u_macro/A_ADDR[7]``  +0.0790   +0.1000    +21.0   +57.7   +59.0    +17.8
   ``u_host_rx.beat_data[6]$_DFF_P_/D``              +0.0815   +0.1036    +22.1   +8.8    +9.6     +23.0
   ``u_output.u_cache_ram.u_macro/A_DIN[9]``         +0.0845   +0.0960    +11.5   +53.9   +63.1    +16.5
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[47]``  +0.0848   +0.1621    +77.3   +51.9   +56.2    +77.7
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[17]``  +0.0857   +0.1114    +25.7   +57.5   +59.9    +23.2
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[17]``   +0.0870   +0.1226    +35.6   +55.5   +59.9    +22.4
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[16]``   +0.0872   +0.1228    +35.6   +55.5   +59.9    +22.4
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[39]``  +0.0881   +0.1791    +91.0   +51.7   +56.2    +66.5
   ``u_host_rx.u_host_fifo.u_macro/A_ADDR[1]``       +0.0894   +0.0984    +9.0    +8.6    +9.0     +9.5
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[23]``       +0.0896   +0.1038    +14.2   +8.6    +9.0     +13.7
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[7]``  +0.0906   +0.1019    +11.3   +54.4   +59.9    +12.9
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[3]``  +0.0919   +0.1097    +17.8   +55.0   +59.9    +18.6
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[21]``       +0.0930   +0.1065    +13.5   +8.7    +9.0     +12.7
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[15]``       +0.0934   +0.1021    +8.8    +8.6    +9.0     +8.5
   ================================================  ========  =========  ======  ======  =======  =====

.. table:: Frozen core, release 1.1, scan shift (estimate, grounded fill, slack in ns, changes in ps)

   ====================================================  ========  =========  ======  ======  =======  =====
   Endpoint                                              Sign-off  With fill  Change  Launch  Capture  Data
   ====================================================  ========  =========  ======  ======  =======  =====
   ``u_stack_fetch.u_level_ram1.u_macro/A_DIN[47]``      +0.0370   +0.1348    +97.7   +51.9   +64.5    +94.6
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``      +0.0503   +0.0759    +25.6   +55.0   +59.9    +25.4
   ``u_output.u_out_fifo.u_macro/B_ADDR[5]``             +0.0653   +0.1060    +40.7   +45.8   +52.3    +31.2
   ``u_output.u_out_fifo.u_macro/A_DIN[11]``             +0.0679   +0.0947    +26.8   +52.8   +55.7    +24.6
   ``u_output.u_out_fifo.u_macro/A_DIN[13]``             +0.0772   +0.0912    +14.1   +53.4   +55.7    +11.0
   ``u_edge_decoder.u_edge_ram0.u_macro/A_DIN[17]``      +0.0779   +0.1088    +30.9   +57.5   +66.1    +35.4
   ``u_image_fetch.u_image_ram1.u_macro/A_ADDR[7]``      +0.0790   +0.1000    +21.0   +57.7   +59.0    +17.8
   ``u_output.u_cache_ram.u_macro/A_DIN[9]``             +0.0845   +0.0960    +11.5   +53.9   +63.1    +16.5
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[47]``      +0.0848   +0.1621    +77.3   +51.9   +56.2    +77.7
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[17]``      +0.0857   +0.1114    +25.7   +57.5   +59.9    +23.2
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[17]``       +0.0870   +0.1226    +35.6   +55.5   +59.9    +22.4
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[16]``       +0.0872   +0.1228    +35.6   +55.5   +59.9    +22.4
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[39]``      +0.0882   +0.1791    +90.9   +51.7   +56.2    +66.5
   ``u_host_rx.u_host_fifo.u_macro/A_ADDR[1]``           +0.0895   +0.0985    +9.0    +42.7   +46.8    +9.5
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[23]``           +0.0896   +0.1038    +14.2   +42.8   +46.8    +13.7
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[7]``      +0.0906   +0.1019    +11.3   +54.4   +59.9    +12.9
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[3]``      +0.0919   +0.1097    +17.8   +55.0   +59.9    +18.6
   ``u_ring.gen_band_count[0].u_sync.meta$_DFF_PN0_/D``  +0.0920   +0.0814    -10.6   +50.9   +64.6    +0.8
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[21]``           +0.0930   +0.1065    +13.5   +42.9   +46.8    +12.7
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[15]``           +0.0934   +0.1022    +8.8    +42.7   +46.8    +8.5
   ====================================================  ========  =========  ======  ======  =======  =====

.. table:: Late-change core, release 1.1, functional mode (estimate, grounded fill, slack in ns, changes in ps)

   ================================================  ========  =========  ======  ======  =======  =====
   Endpoint                                          Sign-off  With fill  Change  Launch  Capture  Data
   ================================================  ========  =========  ======  ======  =======  =====
   ``u_stack_fetch.u_level_ram1.u_macro/A_DIN[47]``  +0.0375   +0.1346    +97.1   +51.5   +64.4    +94.4
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``  +0.0502   +0.0758    +25.6   +55.0   +59.9    +25.4
   ``u_output.u_out_fifo.u_macro/B_ADDR[5]``         +0.0653   +0.1060    +40.7   +11.8   +14.8    +31.2
   ``u_output.u_out_fifo.u_macro/A_DIN[11]``         +0.0679   +0.0946    +26.7   +52.9   +55.8    +24.6
   ``u_output.u_out_fifo.u_macro/A_DIN[13]``         +0.0772   +0.0912    +14.1   +53.5   +55.8    +11.0
   ``u_edge_decoder.u_edge_ram0.u_macro/A_DIN[17]``  +0.0779   +0.1088    +30.9   +57.5   +66.1    +35.4
   ``u_image_fetch.u_image_ram1.u_macro/A_ADDR[7]``  +0.0790   +0.1000    +21.0   +57.6   +59.0    +17.8
   ``u_host_rx.beat_data[6]$_DFF_P_/D``              +0.0815   +0.1036    +22.1   +8.8    +9.6     +23.0
   ``u_output.u_cache_ram.u_macro/A_DIN[9]``         +0.0845   +0.0960    +11.5   +53.9   +63.0    +16.5
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[47]``  +0.0854   +0.1621    +76.7   +51.5   +56.2    +77.5
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[17]``  +0.0857   +0.1114    +25.7   +57.5   +59.9    +23.2
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[17]``   +0.0870   +0.1226    +35.6   +55.5   +59.9    +22.4
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[16]``   +0.0872   +0.1228    +35.6   +55.5   +59.9    +22.4
   ``u_host_rx.u_host_fifo.u_macro/A_ADDR[1]``       +0.0894   +0.0984    +9.0    +8.6    +9.0     +9.5
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[23]``       +0.0896   +0.1038    +14.2   +8.6    +9.0     +13.7
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[39]``  +0.0896   +0.1792    +89.6   +51.2   +56.2    +65.6
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[7]``  +0.0906   +0.1019    +11.3   +54.4   +59.9    +12.9
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[3]``  +0.0919   +0.1097    +17.8   +55.0   +59.9    +18.6
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[21]``       +0.0930   +0.1065    +13.5   +8.7    +9.0     +12.7
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[15]``       +0.0934   +0.1021    +8.8    +8.6    +9.0     +8.5
   ================================================  ========  =========  ======  ======  =======  =====

.. table:: Late-change core, release 1.1, scan shift (estimate, grounded fill, slack in ns, changes in ps)

   ====================================================  ========  =========  ======  ======  =======  =====
   Endpoint                                              Sign-off  With fill  Change  Launch  Capture  Data
   ====================================================  ========  =========  ======  ======  =======  =====
   ``u_stack_fetch.u_level_ram1.u_macro/A_DIN[47]``      +0.0376   +0.1346    +97.1   +51.5   +64.4    +94.4
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[23]``      +0.0503   +0.0759    +25.6   +55.0   +59.9    +25.4
   ``u_output.u_out_fifo.u_macro/B_ADDR[5]``             +0.0653   +0.1060    +40.7   +45.8   +52.3    +31.2
   ``u_output.u_out_fifo.u_macro/A_DIN[11]``             +0.0679   +0.0946    +26.7   +52.9   +55.8    +24.6
   ``u_output.u_out_fifo.u_macro/A_DIN[13]``             +0.0772   +0.0912    +14.1   +53.5   +55.8    +11.0
   ``u_edge_decoder.u_edge_ram0.u_macro/A_DIN[17]``      +0.0779   +0.1088    +30.9   +57.5   +66.1    +35.4
   ``u_image_fetch.u_image_ram1.u_macro/A_ADDR[7]``      +0.0790   +0.1000    +21.0   +57.6   +59.0    +17.8
   ``u_output.u_cache_ram.u_macro/A_DIN[9]``             +0.0845   +0.0960    +11.5   +53.9   +63.0    +16.5
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[47]``      +0.0855   +0.1621    +76.7   +51.5   +56.2    +77.5
   ``u_edge_decoder.u_edge_ram1.u_macro/A_DIN[17]``      +0.0857   +0.1114    +25.7   +57.5   +59.9    +23.2
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[17]``       +0.0870   +0.1226    +35.6   +55.5   +59.9    +22.4
   ``u_edge_decoder.u_edge_ram1.u_macro/A_BM[16]``       +0.0872   +0.1228    +35.6   +55.5   +59.9    +22.4
   ``u_host_rx.u_host_fifo.u_macro/A_ADDR[1]``           +0.0895   +0.0985    +9.0    +42.7   +46.8    +9.5
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[23]``           +0.0896   +0.1038    +14.2   +42.8   +46.8    +13.7
   ``u_stack_fetch.u_level_ram0.u_macro/A_DIN[39]``      +0.0897   +0.1792    +89.5   +51.2   +56.2    +65.5
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[7]``      +0.0906   +0.1019    +11.3   +54.4   +59.9    +12.9
   ``u_edge_decoder.u_edge_ram1.u_macro/A_ADDR[3]``      +0.0919   +0.1097    +17.8   +55.0   +59.9    +18.6
   ``u_ring.gen_band_count[0].u_sync.meta$_DFF_PN0_/D``  +0.0920   +0.0812    -10.8   +50.8   +64.7    +0.8
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[21]``           +0.0930   +0.1065    +13.5   +42.8   +46.8    +12.7
   ``u_host_rx.u_host_fifo.u_macro/A_DIN[15]``           +0.0934   +0.1022    +8.8    +42.7   +46.8    +8.5
   ====================================================  ========  =========  ======  ======  =======  =====

.. table:: Core of release 2.0, functional mode (estimate, grounded fill, slack in ns, changes in ps)

   =====================================================  ========  =========  ======  ======  =======  =====
   Endpoint                                               Sign-off  With fill  Change  Launch  Capture  Data
   =====================================================  ========  =========  ======  ======  =======  =====
   ``gen_lane[2].u_lane.l3_result_alpha[5]$_DFF_P_/SCD``  +0.1337   +0.1317    -2.0    +93.3   +104.4   +0.7
   ``gen_lane[2].u_lane.l3_result_alpha[5]$_DFF_P_/D``    +0.1361   +0.1341    -2.0    +93.3   +104.4   +0.7
   ``gen_lane[2].u_lane.p3_luma[2]$_DFF_P_/SCD``          +0.1374   +0.1340    -3.5    +78.6   +91.4    +2.5
   ``gen_lane[1].u_lane.l5_both_alpha[7]$_DFF_P_/D``      +0.1383   +0.1444    +6.1    +90.6   +92.8    +0.8
   ``gen_lane[2].u_lane.p3_red_operand[3]$_DFF_P_/SCD``   +0.1393   +0.1374    -1.9    +78.6   +90.7    +3.1
   ``gen_lane[1].u_lane.l3_sum[20]$_DFF_P_/D``            +0.1395   +0.1452    +5.7    +87.5   +91.8    +2.0
   ``u_stack_fetch.lane_tag_q[16]$_DFF_P_/D``             +0.1397   +0.1425    +2.8    +84.0   +93.7    +4.1
   ``gen_lane[1].u_lane.l3_sum[10]$_DFF_P_/D``            +0.1412   +0.1493    +8.1    +87.9   +92.2    +3.9
   ``u_stack_fetch.level_data[4][11]$_DFF_P_/D``          +0.1414   +0.1417    +0.3    +84.0   +94.5    +2.9
   ``gen_lane[0].u_lane.l2_sum[8]$_DFF_P_/SCD``           +0.1418   +0.1454    +3.6    +88.0   +94.9    +2.2
   ``u_stack_fetch.slot_position[3][3]$_DFFE_PP_/SCD``    +0.1431   +0.1400    -3.1    +82.7   +94.1    +0.7
   ``gen_lane[2].u_lane.l5_sum[14]$_DFF_P_/D``            +0.1432   +0.1452    +2.0    +90.4   +97.7    +1.2
   ``gen_lane[2].u_lane.p3_luma[5]$_DFF_P_/SCD``          +0.1432   +0.1529    +9.7    +81.3   +90.9    +10.6
   ``u_stack_fetch.slot_position[5][6]$_DFFE_PP_/SCD``    +0.1433   +0.1420    -1.3    +82.6   +93.1    +1.4
   ``gen_lane[1].u_lane.l4_sum[24]$_DFF_P_/D``            +0.1437   +0.1497    +6.0    +88.2   +91.5    +1.3
   ``u_output.blend_address[1]$_DFF_P_/D``                +0.1438   +0.1327    -11.1   +80.9   +99.3    +0.8
   ``gen_lane[0].u_lane.l4_sum[8]$_DFF_P_/D``             +0.1441   +0.1477    +3.6    +88.0   +94.9    +2.2
   ``gen_lane[1].u_lane.l3_sum[26]$_DFF_P_/D``            +0.1442   +0.1496    +5.4    +88.2   +91.5    +0.9
   ``gen_lane[1].u_lane.l4_sum[23]$_DFF_P_/D``            +0.1444   +0.1500    +5.6    +88.2   +91.2    +0.7
   ``gen_lane[2].u_lane.p3_red_operand[2]$_DFF_P_/SCD``   +0.1446   +0.1425    -2.0    +79.1   +89.0    +0.8
   =====================================================  ========  =========  ======  ======  =======  =====

.. table:: Core of release 2.0, scan shift (estimate, grounded fill, slack in ns, changes in ps)

   ======================================================  ========  =========  ======  ======  =======  =====
   Endpoint                                                Sign-off  With fill  Change  Launch  Capture  Data
   ======================================================  ========  =========  ======  ======  =======  =====
   ``u_ring.u_underrun_sync.meta$_DFF_PN0_/D``             +0.1092   +0.0907    -18.5   +56.7   +91.1    +13.8
   ``u_ring.gen_band_count[3].u_sync.meta$_DFF_PN0_/D``    +0.1266   +0.0987    -27.9   +59.9   +91.6    +1.7
   ``u_ring.gen_band_count[0].u_sync.meta$_DFF_PN0_/D``    +0.1280   +0.1232    -4.8    +82.8   +91.6    +1.9
   ``u_ring.u_ack_host_sync.meta$_DFF_PN0_/D``             +0.1290   +0.0961    -32.9   +54.2   +91.1    +1.8
   ``u_ring.u_ack_core_sync.meta$_DFF_PN0_/D``             +0.1309   +0.1046    -26.3   +61.4   +91.1    +1.2
   ``u_ring.u_resync_sync.meta$_DFF_PN1_/D``               +0.1317   +0.1035    -28.1   +59.9   +91.6    +1.5
   ``u_ring.u_ack_eng_sync.meta$_DFF_PN0_/D``              +0.1325   +0.0984    -34.0   +53.5   +91.0    +1.4
   ``u_host_rx.u_enable_sync.meta$_DFF_PN0_/D``            +0.1325   +0.1402    +7.7    +61.5   +60.0    +1.5
   ``gen_lane[2].u_lane.l3_result_alpha[5]$_DFF_P_/SCD``   +0.1337   +0.1317    -2.0    +93.3   +104.4   +0.7
   ``u_ring.gen_band_count[2].u_sync.meta$_DFF_PN0_/D``    +0.1343   +0.1086    -25.7   +62.6   +91.6    +1.2
   ``u_ring.gen_band_count[1].u_sync.meta$_DFF_PN0_/D``    +0.1344   +0.1097    -24.7   +62.6   +91.7    +2.3
   ``u_output.gen_lines_sync[6].u_sync.meta$_DFF_PN0_/D``  +0.1345   +0.1289    -5.6    +50.8   +62.1    +1.8
   ``u_output.gen_read_sync[4].u_sync.meta$_DFF_PN0_/D``   +0.1359   +0.1372    +1.3    +52.6   +56.5    +1.2
   ``u_output.gen_lines_sync[8].u_sync.meta$_DFF_PN0_/D``  +0.1360   +0.1294    -6.6    +50.4   +62.3    +1.5
   ``gen_lane[2].u_lane.l3_result_alpha[5]$_DFF_P_/D``     +0.1361   +0.1341    -2.0    +93.3   +104.4   +0.7
   ``gen_lane[2].u_lane.p3_luma[2]$_DFF_P_/SCD``           +0.1374   +0.1340    -3.5    +78.6   +91.4    +2.5
   ``u_output.gen_lines_sync[2].u_sync.meta$_DFF_PN0_/D``  +0.1383   +0.1328    -5.4    +50.8   +62.6    +2.4
   ``gen_lane[1].u_lane.l5_both_alpha[7]$_DFF_P_/D``       +0.1383   +0.1444    +6.1    +90.6   +92.8    +0.8
   ``gen_lane[2].u_lane.p3_red_operand[3]$_DFF_P_/SCD``    +0.1393   +0.1374    -1.9    +78.6   +90.7    +3.1
   ``gen_lane[1].u_lane.l3_sum[20]$_DFF_P_/D``             +0.1395   +0.1452    +5.7    +87.5   +91.8    +2.0
   ======================================================  ========  =========  ======  ======  =======  =====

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

The hold runs used the scripts of commit ``18d75f6`` and ran on 2026-12-22 between 04:40 and 05:04
UTC, one after another with one thread each, on the sign-off runs of release 1.1 and release 2.0:

.. code-block:: text

   make fill-parasitics FILL_CHECK=hold FILL_NAME=fsc_core FILL_MODE=func \
     FILL_GDS=<release 1.1 core/results/ihp-sg13g2/fsc_core/base/6_final.gds> \
     FILL_DEF=<release 1.1 base/6_final.def> FILL_SIGNOFF=<release 1.1 signoff/fsc_core> \
     FILL_ARGS="--check-extraction --timing-jobs 1"

``FILL_CHECK=hold`` sets ``FILL_CORNER=fast_1p32V_m40C``. The other runs differ as the setup runs
do, and release 2.0's core is the ``eco`` database that its sign-off run read. Each run ends with
lines such as these:

.. code-block:: text

   fill_parasitics: all 20264 hold endpoints within 0.0 ps of the sign-off run
   fill_parasitics: with fill the capture clock arrives +51.9 to +107.5 ps later (median +91.5), the launch -15.5 to +199.7 ps (median +82.5)
   fill_parasitics: worst shift hold slack 0.1092 ns on the sign-off parasitics, 0.0907 ns with grounded fill, at u_ring.u_underrun_sync.meta$_DFF_PN0_/D from u_ring.underrun_q$_DFF_PN0_/Q
   fill_parasitics: grounded fill slows the clock and the data paths alike, so it is no bound on hold slack
   fill_parasitics: PASS

The frozen core's functional run was made first with commit ``2241b79`` (04:22 UTC). It gave the
same slacks, but a launch change of zero at every endpoint, because that version read the clock's
ideal latency, which is zero for a propagated clock. ``make fill-parasitics-case`` at ``18d75f6``
(05:06 UTC) also shows the script failing on a hold baseline 6 ps from the sign-off run. The frozen
core's functional setup run was repeated with commit ``990fcfa`` (05:11 UTC), which reads a setup
path's launch time from the latest clock arrival, and it gave the setup figures above again (worst
+0.1715 ns with fill, baseline within 0.0 ps).

Release 1.1's core GDS files are dated 22:38:52 (``base``) and 22:50:53 (``late_eco``) on
2026-12-21. Both ``6_fill.log`` files end with the fill's ``wrote`` line and show the spaced passes
on Metal2 to Metal5 ("left out for space"). The files were copied before use and the copies
checked by SHA-256.

Not run
-------

* Floating fill. No figure between the grounded bound and no fill was computed.
* The typical corner, setup at any corner but the slow one, and hold at the slow corner with fill.
* The chips' own fill on the chips' top-level nets, and flat timing across core and chip with fill.
* The sign-off command itself. Its setup figures are quoted from the release 1.0 runs, its hold
  figures from the release 1.1 and release 2.0 runs.
