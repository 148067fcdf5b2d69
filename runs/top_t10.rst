.. ============================================================================
.. top_t10.rst: a driver of its own for each tile's inputs
.. ============================================================================

========================================================================
Runs top-t10 to top-t14: each tile's inputs driven from its own crossing
========================================================================

Top-t10 and top-t11 are development builds on the tile of release run
rel-3 (0a9a932; the tile flow and views are unchanged since), taken from
rel-3's build folder, whose stamps match the committed inputs. Each was
built by ``make`` from the scan database on, at 8 threads: top-t10 from
the working tree before commit 8b36628 (the copies only), top-t11 from
commit 8b36628 on CPUs 7 to 14. The judgment routes are scratch scripts
made of the global-route stage's first lines followed by ``global_route
-congestion_iterations N -allow_congestion``, on the stage's clock tree
database.

1. The cause
============

In top-t9's three-round judgment route, 6,006 of 6,674 gcells over lay on
about 40 feature nets that ran from one buffer in the crossing east of
tile column 2 straight west across column 2 at the height of the feature
pins, where no horizontal layer is free (``runs/top_t7.rst``). Before
placement, 262 nets drove feature pins on several tiles: 256 feature bits
(one inverter for the same pin on the four tiles of a row) and six feature
controls (bank, three slot bits, start, valid) that reach all sixteen
tiles, since synthesis had merged the rows' equal registers. The reset
(driven by a buffer) and five weight and drain controls made 268 nets on
several tiles in all.

2. Changes (commit 8b36628)
===========================

* Each net that reaches several tiles keeps its driver for the tiles of
  column 0. Every other tile gets a copy of the driving inverter or
  buffer, fed from the driver's input, in a small region in the channel
  crossing at the tile's north-west corner (pins in the tile's upper half:
  the feature pins) or south-west corner (lower half). The stage stops if
  a net still reaches a tile outside column 0 together with another tile.
* The weight bits have a net of their own for each tile, but their
  inverters stood in the lanes at the west end of the channels. In
  top-t10, with the copies only, the placement's repair buffers of the
  weight nets of tiles 1, 2, 9 and 10 stood at the band's edge at the
  height of their pins: 38 of the 66 nets whose three-round route crossed
  a tile ended on a weight pin, and the six longest crossings (93 to
  186 um) were weight nets of those tiles. In top-t11 each single-tile
  driver of a tile outside column 0 moves to the same crossing regions.
* Each crossing region spans the vertical channel's width and four times
  its cells' area in height, against the row whose pins it drives.

Top-t11's placement: 268 nets on several tiles, 912 drivers copied and
384 moved into 24 crossings. The stage's check that no net reaches a tile
outside column 0 together with another tile passed there and in
top-t12; run alone (a scratch script that sources the check's lines) on
the scan database, before any copy, it failed as it should:
``global_place: 268 nets still reach a tile outside column 0 and another
tile``. A first try kept the copies from removal
with ``setDoNotTouch``; the timing-driven placement's repair then stopped
on them (``RSZ-3006 Failed to insert buffer before loads``, since a
do-not-touch pin takes no buffer), so the copies are left free. The
placement's repair removed the twelve copies of the reset buffer, and its
own buffers then fed the reset pins of tiles 2 and 3 (and 10 and 11) from
one net again: two reset nets cross a tile, a known weakness.

Trial fb of ``runs/top_t7.rst`` did not split the feature nets because
``insert_buffer -load_pins`` was given pin names that the timer did not
find (``STA-0363 pin 'tile\[3\].u_tile/feat_slot\[1\]' not found``, then
``RSZ-3015 no loads specified``); the flow now edits the netlist in the
database.

3. Placement and clock tree
===========================

========================================= ============== ============== ==============
Figure (SS, placement estimates)          top-t9         top-t10        top-t11
========================================= ============== ============== ==============
Setup after placement                     +14.0 ps       +13.7 ps       +11.5 ps
Hold after placement (ideal clock)        +18.6 ps       +22.4 ps       +23.2 ps
Standard-cell area at placement                          6,310.3 um2    6,305.4 um2
Setup before the tree's repair                           -60.0 ps       -65.6 ps
Setup after the tree's repair             +10.5 ps       +1.7 ps        -11.7 ps
Hold after the tree's repair, SS / FF     +8.5 / +5.4    +10.7 / +5.2   +9.2 / +6.0
Delay cells of the tree's hold repair     6,122          6,387          6,115
Top flip-flops after the tree             500.7 to       507.6 to       515.6 to
                                          565.9 ps       575.1 ps       562.1 ps
Tile clock pins                           383.3 to       382.7 to       382.9 to
                                          383.6 ps       383.1 ps       383.5 ps
All flip-flops, insertion and skew        565.9, 70.7    575.1, 80.5    562.1, 67.3
Judgment route, overflow after 3 rounds   6,674          2,275          649
========================================= ============== ============== ==============

Top-t11's setup miss after the tree's repair is ``scan_in[196]`` into
``u_finder.u_engine_a.odd_q[17]`` in func mode (the chain end again);
before the repair the worst path was ``u_broadcast.row_bank[0]`` into
tile[11] (-65.6 ps), which the repair met.

4. Judgment routes
==================

Top-t10 after three rounds (scratch script, 7 threads on CPUs 0 to 6):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550471        361735           14.18%             4 /  0 / 1776
   M4             2463692        288228           11.70%             4 /  0 / 63
   M6             2683094        219069            8.16%             6 /  1 / 115
   M7             3660725        489440           13.37%             0 /  4 / 320
   Total         17113831       2158119           12.61%            14 /  6 / 2275

Of its report's 1,949, 1,815 lay on edges without capacity: over tile
0 (1,051) and tile 8 (426) and tiles 1 and 9 (142 each), the weight
crossings named above.

Top-t11 after three rounds (8 threads on CPUs 0 to 7):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550580        366637           14.37%             3 /  0 / 10
   M3             3240630        491330           15.16%             0 /  1 / 430
   M4             2463692        280794           11.40%             1 /  0 / 2
   M6             2683094        189555            7.06%             2 /  1 / 23
   M7             3660725        508688           13.90%             0 /  4 / 184
   Total         17113940       2119968           12.39%             6 /  6 / 649

No horizontal edge over a tile is left in its report. What is left runs
north to south over tile 0 and tile 3 in three gcell columns: two over
tile 0 at x = 198.9 and 210.9 um, where a VDD and VSS strap pair of the
top's M7 grid leaves no track, each taken by one drain net from a repair
buffer in the channel above to a collector gate in the strip at the same
x, and one over tile 3 at x = 484.5 um (capacity 4) with five drain nets.

After twelve rounds (8 threads on CPUs 7 to 14) top-t11 read 501 (M2 77,
M4 62, M6 177, M7 184), now in the west mouth of the channel between
tile rows 0 and 1, x = 160 to 170 um and y = 105 to 130 um, where lane_1
begins (313 in the report, 137 of it on edges without capacity at the
tiles' west edges). Traced through their buffers, the nets there are
feature nets (95), weight stage to lane nets (52), lane to
tile weight nets (33) and delay-cell chains beside the lane's flip-flops.
Drain wires of column 0 leave the tiles to run down the band's side of
tile 0. The router also took the wide rule off
``clknet_clk_tiles_south_west`` after the twelve rounds.

5. Top-t11's first global route
===============================

The stage's own route (8 threads, CPUs 7 to 14) ran its 30 rounds at
half a minute to two minutes each, still had overflow after them, and
took the wide rule off ``clknet_clk_tiles_south_west`` (GRT-0273). The
run was stopped in the ninth round of the second set, 28 minutes into
the stage.

A scratch route with M8 and M9 named in the layer range (both without
capacity) to test whether the router's view of M7 over the tiles changed
took the wide rule off five nets after twelve rounds and was stopped;
it decided nothing.

With the first route's rounds capped at 60 (the working tree of
``flow/hoya_sct/global_route.tcl`` on top of 8b36628, committed with this
record) the stage's route of top-t11 ran 58 rounds and stopped itself:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550580        395644           15.51%             3 /  0 / 14
   M4             2463692        312472           12.68%             3 /  0 / 14
   M6             2683094        217172            8.09%             3 /  1 / 60
   M7             3660725        425945           11.64%             0 /  4 / 183
   Total         17113940       2229619           13.03%             9 /  5 / 271
   [ERROR GRT-0116] Global routing finished with congestion.

No wide rule was taken off. Its report (``5_1_congestion.rpt``, 83 in 54
gcells) lies wholly at x = 162.4 to 165.3 um and y = 100 to 130 um: the
mouth of the channel between tile rows 0 and 1, at the corners of tiles 0
and 4, where lane_1 begins and where the tile tree's branch buffer for
tiles 0 and 4 (``clk_tiles_south_west_0``, at x = 163.4 um) stands.
Traced through their buffers, its 357 nets are feature nets into the
tiles (47), weight stage to lane nets (32), lane to tile weight nets (29),
and delay-cell chains beside the lane's flip-flops.

6. Top-t12: lanes the width of tile column 0
============================================

Top-t12 is a development build of 8b36628 with two changes, both
committed with this record: the first route's rounds capped at 60, and
lanes 1 to 4 no shorter than tile column 0 is wide (162.3 to 245.5 um, in
place of 30 um), so that the lanes' cells and pins are not packed into
the channel's mouth. It was built from the scan database at 8 threads on
CPUs 0 to 7 (placement and tree) and 7 to 14 (global route).

========================================= ============== ==============
Figure (SS)                               top-t11        top-t12
========================================= ============== ==============
Setup after placement                     +11.5 ps       +16.0 ps
Hold after placement (ideal clock)        +23.2 ps       +18.7 ps
Standard-cell area at placement           6,305.4 um2    6,362.2 um2
Setup before / after the tree's repair    -65.6 / -11.7  -71.7 / +5.5
Hold after the tree's repair, SS / FF     +9.2 / +6.0    +5.6 / 0.0
Delay cells of the tree's hold repair     6,115          6,235
Tile clock pins                           382.9 to       383.2 to
                                          383.5 ps       383.5 ps
All flip-flops, insertion and skew        562.1, 67.3    563.0, 67.9
Judgment route, overflow after 12 rounds  501            362 (after 24)
First route of the stage (60 rounds)      271 (58)       163 (60)
========================================= ============== ==============

Top-t12's judgment route also took the wide rule off
``clknet_clk_tiles_south_west`` after twelve rounds and ran twelve more;
its report after them held 201 in 105 gcells, all at x = 160 to 170 um and
y = 100 to 130 um. The stage's own first route ran all 60 rounds without
taking a rule off and ended with:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550456        404304           15.85%             0 /  0 /  0
   M4             2463692        321637           13.06%             0 /  0 /  0
   M6             2683094        223862            8.34%             2 /  1 / 14
   M7             3660725        434043           11.86%             0 /  3 / 149
   Total         17113816       2273412           13.28%             2 /  4 / 163
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report, which the router writes from the two-dimensional
grid, holds one gcell (``feat_row_data[12]`` at x = 162.45 um,
y = 107.73 um, the corner of tile 0). The 163 are left in the assignment
to layers, mostly M7, and the report does not place them. Where they lie
was not found in this run.

A judgment route of top-t12's clock tree database with the wide rule
taken off the three ``clknet_clk_tiles_south_west`` nets before routing
(scratch script, 7 threads on CPUs 0 to 6) read 346 after twelve rounds
(M2 53, M4 39, M6 105, M7 149), with 185 in its report at the same mouth
(x = 160 to 170 um, y = 100 to 130 um). The wide rule of the tile tree's
branch there is therefore not what fills the mouth.

7. Top-t13: lanes in the band
=============================

Top-t13 (not committed; working tree of this record's commit with lanes 1
to 4 moved into the band west of the array, 8 um wide at x = 153.8 to
161.8 um and 10 um above and below their channel, and the weight stages
moved west by the lanes' width) tested whether the lanes' position in the
channel's mouth caused what was left. Placement: setup +16.0 ps, hold
+22.3 ps; after the tree's repair setup -10.4 ps (``u_drain.write_ptr_q``
into ``u_ingest.blocks_q``), hold +8.7 / +7.7 ps, 6,393 delay cells. Its
judgment route took the wide rule off ``clknet_clk_tiles_south_west``
after twelve rounds and read 629 after 24 (M7 432), with 192 in its report
at the same place, x = 160 to 170 um and y = 100 to 140 um, now on lane to
tile weight nets (86) and feature nets (53). The lanes' position is
therefore not the cause, and the change was not kept.

8. Top-t14: the broadcast's shared registers in the band
========================================================

Top-t14 (not committed; the working tree of 03e37bb with a region for the
broadcast's registers outside the row lanes, 20 um wide at the band's
west edge, x = 98.9 to 118.9 um, at the middle of the array's height,
y = 199.3 to 223.3 um; with their input cones it holds 2,543 cells)
tested whether the feature bus's arrival at the height of the channel
between rows 0 and 1 fills that channel's mouth. Placement: setup
+14.6 ps, hold +21.5 ps. After the tree's repair: setup -0.5 ps, hold
+7.0 ps at SS and -5.1 ps at FF (TNS -67.8 ps), 6,346 delay cells, tile
pins 384.5 to 384.9 ps, all flip-flops 568.1 ps and 71.7 ps skew. Its
three-round judgment route read 540 (M2 178, M4 53, M6 137, M7 170)
against top-t11's 649, with 361 in its report: 201 still at the mouth
(x = 160 to 170 um, y = 110 to 130 um) and a new row of crossings over
tile 4 at y = 150 um (166). It does not clear the mouth and misses hold
at FF, so it was not kept.

9. Open
=======

* No top is routed on the 300 ps tile model; the top's routed figures
  remain those of top-t6.
* Top-t12's first route leaves 163 gcells over, mostly on M7 in the
  assignment to layers, which the congestion report does not place. The
  next step is to find them (per layer usage of the failed database) and
  to judge a fix there before a route is started again.
* Every judgment route of top-t11 to top-t13 that ran twelve rounds took
  the wide rule off ``clknet_clk_tiles_south_west``, whose branch buffer
  for tiles 0 and 4 stands at the mouth of the channel between rows 0 and
  1 (x = 163.4 um), inside the place where the overflow gathers; without
  the rule the mouth overflows all the same (section 6).
* Only the mouth of the channel between tile rows 0 and 1 overflows, not
  the mouths of the channels above, which hold lanes of the same kind.
  In top-t12's judgment route (24 rounds), 947 nets have guides in the box
  x = 160 to 170 um, y = 100 to 135 um. Traced through their buffers:
  193 feature nets into the tiles, 137 nets from the broadcast's shared
  registers to the row registers (more than lane_1's 64 feature bits, so
  nets to other rows' lanes pass there too), 54 lane to tile weight nets,
  42 weight stage to lane nets and 27 scan inputs into the tiles. The
  broadcast's shared registers stood at x = 40 to 60 um, y = 120 to
  160 um; a region for them at mid-height in the band (top-t14) did not
  clear the mouth.
* The reset pins of tiles 2 and 3, and of 10 and 11, are fed by one net
  each again after the placement's repair removed the reset's copies.
* Top-t12's hold after the tree's repair is 0.0 ps at FF, with no margin.
* Stage logs and reports of these runs stay in their build folders; only
  the excerpts above are kept.
