.. ============================================================================
.. top_t19.rst: the first routed top on the tile model with its input limit
.. ============================================================================

==========================================================================
Runs top-t19, top-t21 and top-t22: the top routed on the new tile model
==========================================================================

=========== ========================= =========================================
Run         Commit                    What
=========== ========================= =========================================
top-t19     f692ea2 (global route);   top-t12's clock tree database
            1f33ca6 (detailed         (``runs/top_t10.rst``) through the global
            route); 8916261 (final)   route, detailed route and final stages,
                                      then ``make signoff-top``
top-t21     1f33ca6 with the array    clock tree and global route stages on
            tree of top-t20 (working  top-t12's placement, for judgment only
            tree, not committed)
top-t22     8fa0cac                   detailed route and final of top-t19's
                                      global route database, with the tile
                                      tree's guides from a route of its own
=========== ========================= =========================================

All are development builds in build folders whose earlier stages' stamps
matched; the detailed route of top-t19 was started at 1f33ca6, whose flow
files equal f692ea2's. Stages ran at 8 threads, top-t19 on CPUs 0 to 7 and
top-t21 and top-t22 on CPUs 8 to 14; scratch scripts ran at 1 to 7 threads
on CPUs 8 to 14.

1. Top-t19's global route stage
===============================

The stage ran 2 h 11 min. Its first route and first repair matched
top-t18's figure for figure (``runs/top_t18.rst``: no overflow after 46
rounds, 1,386,982 um). Each route after that left no gcell over:

.. code-block:: text

   first route: 0 gcells over
   route after the repair: 0 gcells over
   route after the slew repair: 0 gcells over
   route after hold window 1: 0 gcells over      546 delay cells
   route after hold window 2: 0 gcells over      119 delay cells
   route after hold window 3: 0 gcells over       12 delay cells
   route after hold window 4: 0 gcells over        1 delay cell

The repair inserted 1,315 buffers in 767 nets, then 599 in 390 nets on the
repaired routes. Its timing on the route's estimates at the stage's end:

.. code-block:: text

   setup SS: worst -7.3 ps, tns -13.2 ps      (scan_in[211] to u_weight_dist.data_q[406]/SI)
   setup FF: worst 121.6 ps
   hold  SS: worst -5.1 ps
   hold  FF: worst -29.6 ps, tns -36.4 ps     (scan_en to tile[15], two endpoints)
   clock SS: top    8774 flops, arrival min  504.0 max  629.5 mean  536.8 ps, skew 125.5 ps
   clock SS: tile     16 pins,  arrival min  420.8 max  486.9 ps, flops 532.7 to 663.5 ps
   clock SS: all flops, insertion 663.5 ps, skew 159.5 ps
   clock FF: all flops, insertion 447.5 ps, skew 136.0 ps

The two hold misses are ``scan_en`` into tiles 15 and 11, which the
stage's timing leaves free and whose setup there reads -758.5 ps, so the
delay cell script left them (``no setup room``); sign-off holds
``scan_en`` by case analysis in each mode.

2. Detailed route and final stage of top-t19
============================================

The detailed route took 2 h 41 min (the first of its 30 rounds 48
minutes, with 16,212 markers) and about 25 GB, and left 8 markers: five
M6 shorts and three M2 and M6 spacing markers, all at the west edges of
tiles 2, 4, 6 and 10, where nets enter the tiles' M6 obstruction
(``tile_in_6_64``, ``tile_in_2_658``, ``u_weight_dist.g_row[1].row_q[5]``,
``feat_row_data[65]`` and others). Wire length by layer after it:
M2 218,147 um, M3 313,563, M4 185,114, M5 173,556, M6 134,076, M7
263,404.

The final stage's timing, on the extracted parasitics read back for each
corner:

.. code-block:: text

   setup SS: worst -70.0 ps, tns -2610.6 ps     (u_broadcast.lane_1_q[0] to u_broadcast.feat_q[59])
   setup FF: worst 97.3 ps
   hold  SS: worst -38.7 ps, tns -460.7 ps
   hold  FF: worst -105.3 ps, tns -21954.7 ps   (u_weight_dist.g_row[0].row_q[0] to tile[0] wgt_data[0])
   clock SS: top    8774 flops, arrival min  474.2 max  651.0 mean  521.1 ps, skew 176.8 ps
   clock SS: tile     16 pins,  arrival min  415.0 max  551.1 ps, flops 526.8 to 727.8 ps
   clock SS: sram      8 pins,  arrival min  485.5 max  507.6 ps
   clock SS: all flops, insertion 727.8 ps, skew 253.6 ps
   clock FF: top    8774 flops, arrival min  292.3 max  461.3 mean  335.0 ps, skew 169.0 ps
   clock FF: tile     16 pins,  arrival min  292.7 max  408.5 ps, flops 365.5 to 529.2 ps
   clock FF: all flops, insertion 529.2 ps, skew 236.9 ps

The clock moved between the global route's estimates and the extracted
wires: the latest tile pin from 486.9 to 551.1 ps, the earliest top
flip-flop from 504.0 to 474.2 ps. The worst setup path launches at
606.2 ps and captures at 439.9 ps (``u_broadcast.feat_q[59]``, in the
band); the worst hold path launches at 284.6 ps at FF into tile 0, whose
pin is at 420.6 ps.

3. The netlist's names
======================

The first sign-off run on top-t19's final netlist stopped in every step
that reads it (``equiv``, ``crossings``, ``gatesim``): "Failed to
detect width for identifier \\tile_in_10_11". The placement stage
(commit 8b36628) names each tile input driver and its output net alike,
``tile_in_<tile>_<n>``, and a Verilog module holds nets and instances in
one namespace. Commit 8916261 gives each such net the suffix ``_net`` in
the final stage before any view is written: 900 nets on top-t19. The
final stage was run again at 8916261 on the same routed database.

4. Sign-off of top-t19
======================

``make signoff-top`` on the final database of 8916261 (``signoff`` 1.6d,
8 jobs on CPUs 0 to 7, about 2 h 15 min):

.. code-block:: text

   SIGNOFF FAIL hoya_sct (not signed off): 22 passed; failed: levels, record;
     open: routing, ir, drc, slack, clocks, electrical
   PASS  lvs, equiv, gatesim (24 of 24), crossings, placement, macros, grid, power, sdc
   ir          drop/VDD 3.529 % (at most 2.2), 24.7 mV at clkbuf_3_3_0_clknet_clk_band_regs (87.642, 192.51)
               drop/VSS 3.1479 % (at most 2.2), 22 mV at hold28155 (161.487, 217.62)
   electrical  slew/func/SS: 65 pins over; worst place25311/A 0.485 ns (at most 0.32); TT 42, FF 36
   slack       setup/func/SS: -0.069991 ns, 65 of 20870 endpoints
               hold/func/FF: -0.10526 ns, u_weight_dist.g_row[0].row_q[0] to tile[0].u_tile/wgt_data[0]; 647 endpoints
               hold/func/TT: -0.069794 ns (289); hold/func/SS: -0.038718 ns (39)
   drc         M6.W.3: 14, M7.W.3: 13 (435 of the die's 2173 windows)
   clocks      port_skew SS 0.051584 ns (2 of 800 over), TT 0.057321, FF 0.059547 (at most 0.05)
               slew/func/TT: 104.46 ps (at most 60) at u_drain.g_column[3].row_q[0], 7 of 8774 pins
   routing     5 Short/M6, 1 Lef58SpacingEndOfLine/M6, 1 Metal_Spacing/M6, 1 Metal_Spacing/M2
   levels      sct_tile: no run of its own has judged this GDS
   record      figures differ from runs/signoff.csv, which holds the release run's

``levels`` fails because the tile in this development build folder has
had no sign-off run of its own there;
``record`` compares with the release record. The M6 and M7 width markers
lie on the south-west branch's buffer at 162.5, 118.4 um and along its
detour and the trunk (245.1, 28.5 um; 298.1, 19.6 um). The flat checks
(``make flat-inputs``, ``flat-clock``, ``flat-timing``), ``make
macro-views`` and the top's own floorplan, scan and Vt checks were not
run on this top.

5. The tile clock pins
======================

Read with each tile pin's buffer chain, on the route's estimates at the
end of the global route stage and on the extracted final database
(SS, ps):

============ ============ ============ ==================================
Tiles        Global route Extracted    Branch buffers
============ ============ ============ ==================================
0, 4         472.2, 486.9 539.1, 551.1 ``clk_tiles_south_west_0``
1, 5         449.5, 443.9 478.8, 470.0 ``clk_tiles_south_west_1``
2, 3, 6, 7   421.7 to     443.5 to     ``clk_tiles_south_east_2`` and
             422.3        445.0        ``_3``
8 to 15      420.8 to     415.0 to     north half
             424.5        421.1
============ ============ ============ ==================================

The north half's eight pins lie within 6.1 ps of each other once
extracted. The south half loses time at two nets, whose guides and
routed wires leave the straight path between their pins:

* ``clknet_clk_tiles_south_west`` (``clk_tiles_south_west`` at
  208.5, 118.9 um to the branch buffers at 163.1 and 256.3 um, 93 um
  apart): the global route sent it east on M6 to x = 246 um, down M7 to
  the drain strip at y = 30 um, west on M6 and back up M7 (333 um of
  M6 and M7 guides). Routed: 314.3 um (M6 131.0, M7 180.2). The branch
  buffer at its far end drives 133 ps after the branch's own, against
  about 31 ps in the north half.
* ``clknet_clk_tiles`` (the root of the tile tree, 185.5 um between its
  pins): routed 288.6 um, 90.6 um of it on M5 (M6 102.5, M7 94.7),
  which puts ``clk_tiles_south`` 24 ps after ``clk_tiles_north``.

Wire length by layer after the detailed route, from the stage's report
(excerpt):

.. code-block:: text

   Net clknet_clk_tiles_south_west  314.31um  M6 130.96  M7 180.16
   Net clknet_clk_tiles             288.60um  M5 90.58  M6 102.53  M7 94.66
   Net clknet_clk_tiles_south       189.22um  M4 6.44  M6 181.06
   Net clknet_clk_tiles_north       184.69um  M6 184.05
   Net clknet_clk_tiles_south_east   92.75um  M2 3.68  M6 87.89
   Net clknet_clk_tiles_north_west   93.95um  M4 2.37  M6 90.77
   Net clknet_clk_tiles_north_east   93.17um  M6 91.54
   Net clknet_clk_trunk_1           243.54um  M6 168.14  M7 73.92
   Net clknet_clk_trunk_2           173.98um  M5 90.64  M6 73.54  M7 9.02
   Net clknet_clk_trunk_3           173.88um  M3 4.82  M6 74.68  M7 91.78
   Net clknet_clk_trunk_0            89.94um  M5 9.88  M6 79.82

The router's two-dimensional stage counts the capacity of every layer of
a gcell edge together. In the channel between tile rows 0 and 1, at the
west end of the lane (x = 160 to 170 um), M2 was full (15 of 15 tracks)
and M4 nearly so (10 to 12 of 12) while M6 had 3 to 7 of 9 in use; a net
held to M6 and M7 is therefore negotiated round such edges although its
own layers are free there.

6. Scratch trials on the tree's guides
=======================================

Each on top-t19's global route database, at 2 or 3 threads:

* An incremental route with the 92 nets whose M6 guides cross the
  branch's channel, and then the 729 with any guide there, ripped up by
  reconnecting a pin: in a new session the incremental router held no
  routes (0 nets rerouted, 0 demand), so it decided nothing.
* A full route of the same database in one session, then the tree nets
  whose M6 and M7 guides exceeded 1.3 times their span plus 10 um ripped
  up with the 917 nets that cross their boxes, and routed again
  incrementally: the guides read afterwards were the same (whether the
  incremental route rewrites the guides was not established). That full route
  detoured other nets than the stage's (``clknet_clk_tiles`` 302.1 um of
  M6 and M7 for 185.5, ``clknet_clk_trunk_2`` and ``_3`` about 180 for
  101), while ``clknet_clk_tiles_south_west`` took 111.7 um.
* The tree nets routed alone (``set_nets_to_route``, 6 s): every
  trunk, tile tree and hop net within 4 um of its span, and the other
  nets' 513,142 guides still in the database.
* The tree routed alone, then a region adjustment of 0.35 on M6 and M7
  over each of its 83 guide boxes, then the other nets: the router's
  derated M6 resources came out 60.65% above the original, a miscount,
  so the result (tile pins 402.2 to 406.6 ps on its estimates, a route
  of 127 s) says nothing and the scheme was dropped.
* The tree routed alone, then every other net marked for an incremental
  route by reconnecting a pin: the router crashed in ``addDirtyNet`` on
  the first net it did not hold.

Commit 8fa0cac takes the third: at the start of the detailed route stage
the trunk, tile tree and hop nets (and a repair buffer's net inside the
trunk, 15 nets on top-t19) are routed alone on M6 and M7, their guides
replace the global route's, and the stage stops if any other net's guide
count changes. The leaf nets to the tile pins and the register trees keep
their guides. That check stops as it should on a bad input: with one
guide of ``tile_in_6_64`` removed after the tree's route in a scratch
copy of the step, it ended with "the tree's own route changed other
nets' guides (513274 before, 513273 after)". The timing that the global route stage repaired against
still saw the detoured tree.

7. Trial top-t21: the array region's tree at the band's edge
=============================================================

Top-t20's working-tree change (``runs/top_t18.rst``, section 5) run
through the clock tree and global route stages, on the same placement.
Its first route also ended without overflow after 46 rounds. At the
stage's end, on the route's estimates:

=============================== ================== ==================
Figure (route's estimates)      top-t19            top-t21
=============================== ================== ==================
Top flip-flops, SS              504.0 to 629.5     511.3 to 606.5
Tile pins, SS                   420.8 to 486.9     420.6 to 482.0
All flip-flops, SS              663.5, 159.5 skew  658.7, 147.3 skew
Repair buffers                  1,315 + 599        1,325 + 600
Delay cells for hold            678                194
Setup SS                        -7.3               -65.3
Hold FF                         -29.6 (scan_en)    -11.7 (scan_en)
=============================== ================== ==================

Its worst setup path is ``scan_in[196]`` into
``u_finder.u_engine_a.even_q[16]``, whose input delay follows the
launching clock (585.3 ps) into a flip-flop clocked at 489.3 ps. The
south-west tile branch detoured in this route as in top-t19's. It was
not routed further, and the change is not committed.

8. Top-t22: the detailed route on the tree's own guides
========================================================

Commit 8fa0cac's first step on top-t19's global route database routed 15
nets alone and kept the other 513,274 guides. On the global route's
estimates read in that session (the other nets then hold no route in the
router, so the leaf nets and the register trees are estimated from the
placement and the figures sit below those of section 1), the 16 tile
pins came out at 344.8 to 346.7 ps at SS, 1.9 ps apart. The detailed
route of top-t22 ran beside top-t19's sign-off run, and the machine's
memory limit ended both attempts, 34 and 47 minutes into the first of the
router's rounds (the kernel chose the router, whose score had been raised
for that purpose, at about 25 GB beside the sign-off run's processes).
Top-t22 is therefore not routed, and no routed figure stands for the
change; it needs the machine to itself, about 2 h 45 min for the
detailed route.

9. Open
=======

* Tile clock pins: top-t22's routed and extracted figures. Even with the
  north half's figures (415.0 to 421.1 ps at SS), the pins come about
  45 ps after the 370 ps that the tile's own tree leaves room for.
* The register trees after the detailed route: the earliest top
  flip-flop moved from 504.0 ps on the route's estimates to 474.2 ps
  extracted, the latest from 629.5 to 651.0 ps, and the band's worst
  setup path runs between registers clocked 166 ps apart. Not traced in
  this record.
* Hold at FF (-105.3 ps into tile 0, behind the detoured branch) and the
  hold ECO stage, not run on this top.
* Router markers at the tiles' west edges (8), as in top-t6 (10).
* The array region's tree of top-t21: fewer delay cells and a lower
  latest top flip-flop, but its scan input path misses setup by 65.3 ps
  on the route's estimates; not carried into a routed run.
