.. ============================================================================
.. top_t7.rst: the first top on the 300 ps tile model with lane regions
.. ============================================================================

===========================================================
Run top-t7: lane regions, restitched chains, no M6 reserve
===========================================================

Run top-t7 is a development build of commit 2670a15 on the tile of
release run rel-3 (0a9a932, whose tile flow and views are unchanged since):
the tile's GDS, parasitics and views were taken from rel-3's build folder,
whose stamps match the committed inputs, and the top was built from its
synthesis on. Floorplan to global route ran by ``make`` at 8 threads on
CPUs 0 to 7.

1. Changes against rel-3
========================

* The weight distribution's three stages in a region in the band between
  the coordinate SRAMs and the array, and each tile row's last registers
  (feature broadcast and weight distribution) in a lane of their own: row
  0 at the west end of the drain strip, row r in the channel below it
  (trial D of rel-3, ``runs/top_rel3.rst``).
* Each top chain is one slice, by x, of the flops north of the drain strip
  and one of the flops in it, cut at its northmost pair of neighbours. A
  first placement of this flow with chains cut from slices of all flops
  (run top-t7a, stopped after its clock tree) left the eastern chains with
  strip flops only: ``scan_out[215]`` then began at a drain collector at
  y = 28 um and missed setup by 110.0 ps before the clock tree's repair and
  104.3 ps after it. With the new stitching every chain ends at 143 um or
  further north (``reports/scan_chains.rpt``).
* No global-route reserve on M6 (rel-3 trial A).
* Delay cells for hold after the last slew repair, one pass an incremental
  window, margin 40 ps (rel-3 trial B).
* The tree nets carry the wide rule on M6 and M7 only.
* Every route of the global-route stage stops the stage, with its
  database kept, when the router takes a non-default rule off a net
  (GRT-0273).

2. Placement and clock tree
===========================

========================================= ============== ==============
Figure (SS, placement estimates)          rel-3          top-t7
========================================= ============== ==============
Setup after placement                     +14.8 ps       +12.4 ps
Hold after placement (ideal clock)        +12.6 ps       +17.5 ps
Standard-cell area at placement           6,272.1 um2    7,389.6 um2
Top flip-flops after the tree             402.1 to       509.3 to
                                          564.8 ps       564.1 ps
Top flip-flop spread                      162.7 ps       54.8 ps
Tile clock pins                           384.7 to       384.1 to
                                          385.2 ps       384.9 ps
All flip-flops, insertion and skew        564.6, 161.1   564.1, 68.1
Setup after the tree's repair             +7.5 ps        -37.3 ps
Hold after the tree's repair, SS / FF     +3.4 / -2.6    +9.0 / +4.1
Delay cells of the tree's hold repair     not counted    6,395 HB4xp67
                                                         and 89 BUFx2
========================================= ============== ==============

The setup miss after the tree is on the scan inputs in func mode: worst
``scan_in[194]`` into the first flop of its chain, in the finder at
y = 171 um, where the slice of its chain has no flop further north (the
feature SRAM column stands above it); TNS -115.4 ps. Before the tree's
repair the worst was -86.9 ps, ``scan_in[66]`` into ``tile[5]``'s
``scan_in[6]``. Of the delay cells the tree stage put in for hold, 4,403
stand in the band west of the array (2,946 of them between y = 123 and
216 um) and 2,070 in the drain strip; 11 stand in the array's channels.

3. Global route of top-t7
=========================

The first route of the stage ran its rip-up rounds slowly: round 25 of 30
began 84 minutes in, and the route was stopped there to free the CPUs for
the placements of sections 4 and 5, without a result. A judgment route on
the same clock tree database (``global_route -congestion_iterations 3
-allow_congestion``, a scratch script of the stage's first lines, 5
minutes) read as follows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550865        515736           20.22%             6 /  0 / 5800
   M3             3240630        726004           22.40%             1 /  3 / 184
   M4             2463692        428302           17.38%             7 /  1 / 1385
   M5             2515219        371334           14.76%             1 /  3 / 253
   M6             2683094        327654           12.21%             6 /  1 / 5781
   M7             3660725        342494            9.36%             2 /  6 / 491
   Total         17114225       2711524           15.84%            23 / 14 / 13894

Of the overflow in its congestion report, 10,895 of 13,578 lay on gcell
edges with no capacity: horizontal edges over tile columns 0 and 2, within
about 15 um of the tiles' west edge, at the height of the tiles' feature
pins. The nets there were the feature nets of a tile row, each from one
buffer in the channel above the row to the feature pins of two tiles side
by side (for instance ``feat_data[5]`` of ``tile[6]`` and ``tile[7]``,
driven from 331, 209 um). The tile's west edge has its weight pins 14 to
40 um up and its feature pins 42 to 81 um up, so the feature nets of row r
were buffered from the channel above the row, which was row r+1's lane,
and the router ran the two-tile nets straight across the tile between
them, where no horizontal layer is free, when the channel was full.

A trial on the same clock tree database with the global-route derate of
M2 to M5 at 0.10 in place of 0.25 (trial g10, 7 threads on CPUs 8 to 14)
ran its rip-up rounds faster at first: round 16 began after 30 minutes,
round 28 after 115 minutes. After its 30th round the router took the wide
rule off ``clknet_clk_tiles_south`` (GRT-0273) and began 30 more; the trial
was stopped in the eighth of those, since the stage stops on a dropped
rule. A lower derate on M2 to M5 is therefore not taken into the flow.

4. Run top-t8: each row's feature registers in the channel above it
===================================================================

Top-t8 (a development build of the working tree, not committed as such)
moved each row's feature broadcast registers to the channel above the row
(row 3's to the north margin) and kept its weight registers in the
channel below it, so that each channel carries one row's weights and the
row below's features. The judgment route on its clock tree database read
15,066 gcell overflows after three rounds (M2 4,059, M6 8,268), 11,455 of
14,826 in the report on edges with no capacity: tile column 2 had mostly
cleared, and column 0 had grown, at every row.

The nets over column 0 ran from the band to tiles of column 1. Traced back
(``u_broadcast.g_row[3].row_q[16]`` to ``tile[13]``'s ``feat_data[16]``),
each went from its row register at the west end of its lane (x = 162 to
172 um) to an inverter at x = 97 um, a buffer beside it, and from there
across tile column 0 to the pins. ASAP7's scan flop has only an inverted
output, so each row register drives the tiles through an inverter, which
had joined no region. Global placement had pushed those inverters out of
the lanes and past the weight stages' region, which took the band's whole
height between x = 98.9 and 161.8 um, to its west side. The same happened
to the scan inputs' port buffers, which could no longer stand in the north
margin (now a lane): ``scan_in[32]``'s buffer stood at 3.6, 386.6 um, and
its path to ``tile[2]`` ran through about 700 um of wire, setup -416.6 ps
at SS after the clock tree's repair (TNS -11.3 ns; placement -317.1 ps).
Top-t8's clock tree otherwise read top flip-flops 515.7 to 556.5 ps (40.8
ps), tile pins 384.2 to 384.6 ps, hold +11.6 ps SS and +6.2 ps FF, and
5,763 delay cells from the tree's hold repair.

5. Run top-t9: fitted regions (commit 14b205f)
==============================================

Top-t9 keeps top-t8's lanes, adds each lane flop's output inverter to its
lane, and cuts every inclusive region to twice its cells' area: the weight
stages 32 x 39 um against the array's west edge around the middle
channel, each lane 30 um long at the west end of its channel, and row 0's
weight registers 10 um wide at the east end of the band below the strip.
It ran from the scan database by ``make`` at 8 threads on CPUs 0 to 7 (the
global route on CPUs 7 to 14).

========================================= ============== ==============
Figure (SS, placement estimates)          top-t7         top-t9
========================================= ============== ==============
Setup after placement                     +12.4 ps       +14.0 ps
Hold after placement (ideal clock)        +17.5 ps       +18.6 ps
Top flip-flops after the tree             509.3 to       500.7 to
                                          564.1 ps       565.9 ps
Tile clock pins                           384.1 to       383.3 to
                                          384.9 ps       383.6 ps
All flip-flops, insertion and skew        564.1, 68.1    565.9, 70.7
Setup after the tree's repair             -37.3 ps       +10.5 ps
Hold after the tree's repair, SS / FF     +9.0 / +4.1    +8.5 / +5.4
Delay cells of the tree's hold repair     6,484          6,122
Judgment route, overflow after 3 rounds   13,894         6,674
========================================= ============== ==============

The judgment route of top-t9:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550601        358284           14.05%             3 /  0 / 5779
   M3             3240630        513609           15.85%             0 /  0 /  0
   M4             2463692        282573           11.47%             3 /  0 / 631
   M5             2515219        294308           11.70%             0 /  1 /  1
   M6             2683094        231649            8.63%             6 /  0 / 129
   M7             3660725        468812           12.81%             0 /  5 / 134
   Total         17113961       2149235           12.56%            12 /  6 / 6674

Column 0 has cleared (about 400 of 6,536 in the report). What is left,
6,006 of it, lies over tile column 2 on edges with no capacity, in rows of
143 gcells: about 40 feature nets, each from a buffer near column 2's
west edge in the channel above its row to the feature pins of
columns 2 and 3, which the first rounds route straight across column 2 at
the height of the pins.

Top-t9's first global route (the stage's own, 8 threads) ran its rounds
in about a minute each, against up to ten in top-t7, but ended its 30
rounds with overflow. The router then took the wide rule off the tile
tree net ``clknet_clk_tiles_south_west``:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_clk_tiles_south_west

and began 30 more rounds, after which the stage would stop on the dropped
rule and keep its database as ``5_1_grt-failed.odb``. The run was stopped
in the ninth of those rounds, 32 minutes into the stage, to free the CPUs,
so the stage's own stop on the dropped rule was not seen on this run (it
was seen to fail on a stub router that issues GRT-0273).

A trial on top-t9's clock tree database (trial fb, scratch script) called
``insert_buffer -load_pins`` with a BUFx4 for each tile feature pin of the
278 feature nets that reached two or more tiles (556 calls; without
``-buffer_name`` the command crashed in ``makeNewInstName``), legalized,
and ran the three-round judgment route: 5,685 gcells over (M2 5,210), still
across tile column 2. Afterwards 265 nets still reached two or more tiles,
so the calls did not split the nets as meant, and the trial does not test
the idea of a buffer a tile.

6. Open
=======

* No top is routed on the 300 ps tile model. The top's routed figures
  remain those of top-t6.
* The feature nets of a row leave one buffer for two tiles side by side,
  and the router crosses the left tile between their pins. Next: buffer
  each tile's feature pins from the channel above the row on their own
  (a buffer a tile, or the row register's fanout split by tile before
  the repair), so that no net has pins on two tiles of a row, and judge
  it at the three-round route.
* The top's own chains are stitched from slices whose northmost flops
  may still lie 230 um from the north edge (``scan_in[194]`` in top-t7);
  top-t9 met setup at its clock tree, but a chain end is not held near
  its pin by construction.
* The stage still learns of a dropped wide rule only when the router
  returns, up to 30 rounds later.
