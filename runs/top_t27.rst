.. ============================================================================
.. top_t27.rst: the top with the later-window start search, routed
.. ============================================================================

===============================================================================
Runs top-t27a and top-t27: the top with the later-window start search
===============================================================================

=========== ============== ==================================================
Run         Commit         What
=========== ============== ==================================================
top-t27a    b843376        the top from synthesis through the clock tree
                           and into its global route stage, with the
                           finder's later-window start search (8e5daf3),
                           the edge strips of the detailed route, the hold
                           windows' read on the routes, the split trim
                           groups and the tree's routed rule at minimum
                           width on M6; stopped in its global route stage
top-t27     babc1d2        top-t27a's clock tree database with the routed
                           rule at double width on M6 again, from the
                           global route stage through the final stage and
                           the project's checks; its sign-off run was cut
                           off (section 7)
=========== ============== ==================================================

Both are development builds on one build machine, at 8 threads on CPUs 0
to 7, on the tile of run tile-r4 (its sign-off at 8e5daf3: ``SIGNOFF PASS
sct_tile``). Synthesis, placement and the clock tree stage ran once, in
top-t27a; the clock tree stage's inputs are the same at babc1d2 except the
routed rule, which only the router reads, so top-t27 started at its global
route stage.

1. Synthesis and placement
==========================

The finder's change adds a pair counter and two flags to each merge
engine:

=========== ================= =========== =========== ==========
Run         Cells (with the   Setup at    Hold at     Flip-flops
            24 macros)        placement   placement
=========== ================= =========== =========== ==========
top-t25     33,932            +22.4 ps    +7.8 ps     8,808
top-t27a    34,269            +41.6 ps    +7.6 ps     8,822
=========== ================= =========== =========== ==========

The sign-off's size check counts the synthesized cells without buffers and
ties against 1.5 times the planned 34,000 (top-t25: 31,915 against 51,000).

2. Clock tree
=============

The trim buffers now split a group where two of its clock pins lie more
than 30 um apart in x. The stage placed 762 trim buffers and 12 root
stages (top-t25: 1,104 and 12) and ended, on the placement's estimate, at
558.8 ps of insertion and 65.1 ps of skew at SS (top-t25: 568.9 ps and
74.9 ps), with setup +10.1 ps at SS and hold -3.5 ps at FF.

3. The routed rule at minimum width on M6 (top-t27a)
====================================================

With the tree's routed rule at double width on M7 only, the global route
stage's first route read, on its estimate and before any repair:

.. code-block:: text

   setup SS: worst -74.4 ps, tns -2038.0 ps
   hold  FF: worst -72.1 ps, tns -20758.4 ps
   clock SS: top    8822 flops, arrival min  516.3 max  631.8 mean  554.5 ps, skew 115.5 ps
   clock SS: tile     16 pins,  arrival min  440.2 max  461.6 ps
   clock SS: all flops, insertion 638.2 ps, skew 121.9 ps

Top-t25 read at the same point 500.2 to 584.8 ps at the top's flip-flops,
406.4 to 425.1 ps at the tile pins, and 601.7 ps of insertion with
101.5 ps of skew. The minimum width doubles the resistance of the tree's
M6 runs, and the top's branches take it unevenly. The run was stopped
there (its stage had run 36 minutes), and the rule was restored
(babc1d2), since the tree's figures are closed items and the M6 markers
that the double width leaves are open anyway.

4. Global route stage (top-t27)
===============================

The stage ran 37 minutes from top-t27a's clock tree database, its first
route in 10 minutes with 1,314,772 um of wire. None of its six routes left
a gcell over. Before the repair, on the route's estimate:

.. code-block:: text

   setup SS: worst -53.4 ps, tns -1083.4 ps
   hold  SS: worst -11.5 ps, tns -137.7 ps
   hold  FF: worst -40.9 ps, tns -6495.6 ps
   clock SS: top    8822 flops, arrival min  508.1 max  593.5 mean  537.9 ps, skew  85.4 ps
   clock SS: tile     16 pins,  arrival min  405.9 max  421.0 ps
   clock SS: all flops, insertion 597.6 ps, skew 89.5 ps

The hold windows now read their misses on the routes. The first found 443
endpoints below the 40 ps margin and put 442 delay cells in; the second,
third and fourth found 22, 2 and 1 and put 21, 1 and 0 in (464 in all;
top-t25: 58, whose read was on the placement's estimate). The one
endpoint left is ``tile[15]`` ``scan_en`` (-11.8 ps at FF), where a delay
cell has no setup room on the same read with ``scan_en`` free. At the end
of the stage:

.. code-block:: text

   setup SS: worst 4.4 ps, tns 0.0 ps        (u_broadcast.lane_1_q[0] to feat_q[11])
   setup FF: worst 173.1 ps, tns 0.0 ps
   hold  SS: worst 1.7 ps, tns 0.0 ps
   hold  FF: worst -11.8 ps, tns -11.8 ps    (scan_en to tile[15])
   clock SS: top    8822 flops, arrival min  508.1 max  593.6 mean  537.9 ps, skew  85.5 ps
   clock SS: tile     16 pins,  arrival min  405.9 max  420.4 ps, flops 517.8 to 597.0 ps
   clock SS: all flops, insertion 597.0 ps, skew 88.9 ps

Two pins stay over the slew limit on the estimate (``place20585/A``
343.0 ps, ``place20609/A`` 326.4 ps).

5. Detailed route (top-t27)
===========================

The stage routed the trunk and tile tree alone as before (15 nets, 502,323
other guides kept) and put 48 strips, 0.3 um wide, on M3, M5 and M6 outside
the tiles' west edges. It ran its 30 rounds in 1 h 15 min at 8 threads,
with 32.2 GB at its peak:

.. code-block:: text

   markers by round: 20840, 2699, 1364, 259, 199, 198, 197, 197, 193, 193, 179, 165,
                     149, 147, 144, 133, 120, 124, 90, 65, 51, 49, 47, 47, 47, 49,
                     48, 48, 44, 44, 42
   Total wire length = 1218804 um, 519748 vias
   detail_route: 42 router markers
   detail_route: 0 antenna nets

Top-t25 had left 14 markers after falling to 65 by its fourth round. The
strips held about 190 markers for ten rounds. Of the 42 left, read from
the router's report (the strips still in place):

* 6 ``Rect Only`` on M6 on ``clknet_clk_strip_hop`` (near 300.1, 113.4
  um) and ``clknet_clk_trunk_3`` (near 301.2, 210.8 um), as in top-t25;
* 27 between a net and a strip (shorts, spacing and end-of-line on M5 and
  M6, at the west edges of tile columns 0, 1, 2 and 3), which lie 0.2 um
  or more outside the tile once the strips are removed after the route;
* 9 between a net and a tile at its west edge, at three places: ``net25117``
  at tile 14 (347.76, 379.6 um: M4 spacing and end of line, M5 spacing, an
  M6 short 10 nm into the tile), ``feat_row_data[74]`` at tile 4 (162.86,
  175.2 um: M5 and M6 shorts up to 60 nm into the tile) and
  ``u_weight_dist.g_row[2].row_q[13]`` at tile 8 (162.86, 242.3 um: M5 spacing, M6 short
  10 nm into the tile). Each is a via stack on a tile input pin at the
  edge, where the strip left no room for the via outside it.

No marker lies between two nets, where top-t25 left the short of
``net53`` with ``tile_in_14_490``. The strips did not clear the pin
access at the tiles' edges: they moved the vias of three pins into the
tile instead.

6. Final stage
==============

The final stage (fill, names, views, extraction and the flow's own
timing) took 2 minutes and the GDS and picture under a minute more. On its own
extraction, with both corners in one session:

.. code-block:: text

   setup SS: worst -81.7 ps, tns -563.8 ps   (u_broadcast.row_bank[0] to tile[7] feat_bank)
   setup FF: worst 177.2 ps, tns 0.0 ps
   hold  SS: worst -23.2 ps, tns -398.7 ps
   hold  FF: worst -27.0 ps, tns -1438.6 ps  (u_weight_dist.g_stage[2].stage_q[253] to g_row[1].row_q[125])
   clock SS: top    8822 flops, arrival min  476.5 max  563.7 mean  500.5 ps, skew  87.2 ps
   clock SS: tile     16 pins,  arrival min  342.2 max  360.9 ps, flops 454.1 to 537.5 ps
   clock SS: sram      8 pins,  arrival min  467.8 max  510.6 ps
   clock SS: all flops, insertion 563.7 ps, skew 109.6 ps
   clock FF: top    8822 flops, arrival min  297.6 max  384.6 mean  316.3 ps, skew  87.0 ps
   clock FF: all flops, insertion 384.6 ps, skew 87.0 ps

Against top-t25's final stage (545.5 ps and 85.3 ps over all flip-flops
at SS, the top's own 476.5 to 545.5 ps), the latest of the top's
flip-flops are 18.2 ps later. The worst hold path shows where: its capture
register, in the weight distribution's row 1, is clocked at 404.7 ps at FF
through the array region's tree, whose level-1 buffer
``clkbuf_1_0_0_clknet_clk_array`` takes 72.7 ps into a 27.0 fF net, while
the launching stage register in the band is clocked at 280.0 ps. The row
registers are gated, so the split of the trim groups (section 2), which
applies to ungated groups, does not reach them; the longer net is the
clock tree stage's own. The worst setup path runs from the broadcast's
``row_bank[0]`` to tile 7 through a chain of buffers on long wires
(``wire32280`` 113.2 ps, ``place22530`` 141.4 ps) against the tile's clock pin at
328.5 ps.

The global route stage had read hold at +1.7 ps at SS and -11.8 ps at FF
on its estimate, and setup at +4.4 ps at SS. After the detailed route's
own tree route, the tile pins are clocked 63.7 ps earlier at SS (342.2 to
360.9 ps against 405.9 to 420.4 ps), which paths into the tiles lose in
setup.

7. Own checks and sign-off (top-t27)
====================================

On the final database, ``make check-floorplan LEVEL=hoya_sct`` passed
(the top's longest chain 368 flip-flops), ``make scan-sim LEVEL=hoya_sct``
passed (216 chains, 78,054 flip-flops) and ``make vt-mix`` passed (11.87%
SLVT of 548,706 cells). The sign-off run (``signoff run
signoff/hoya_sct.toml -j 10``) and the flat checks had started when the
build machine was replaced; their reports went with its build folder, and
no figure of them is recorded here. The release run rel-4 rebuilds both
levels at babc1d2 (its record is ``runs/top_rel4.rst``).
