.. ============================================================================
.. top_t15.rst: the register trees' layers in the top's global route
.. ============================================================================

==========================================================================
Runs top-t15 to top-t17: which clock nets the global route holds high
==========================================================================

The three runs are development builds of the global-route stage on top-t12's
clock tree database (``runs/top_t10.rst``). The build folder was copied
from top-t12's; ``make`` redid the global placement, since comments in
its script had changed since top-t12, and the new database had the same
content, so the stamps of the resize, detailed placement and clock tree
stages matched and their databases were reused. Each stage ran at 8
threads on CPUs 0 to 7. The judgment routes are scratch scripts made of
the stage's first lines, ``global_route -congestion_iterations 15
-allow_congestion``, the constraints and ``estimate_parasitics
-global_routing``, at 7 threads on CPUs 0 to 6 or 7 to 14.

1. Where top-t12's first route left its overflow
================================================

Top-t12's first route ended its 60 rounds with 163 gcells over (M7 149,
M6 14), of which its congestion report held one. The router keeps each
gcell's capacity and usage by layer in the database
(``dbGCellGrid::getCapacity`` and ``getUsage``), and the database that
the stage kept on failing (``5_1_grt-failed.odb``) gives them:

* M7: 132 gcells, 114 of them in the band at x = 69.5 to 156.8 um and
  y = 147.6 to 216.0 um, in the gcell columns of the top's M7 straps (a
  VDD and VSS pair every 10.8 um), each with a usage of 10 or 11 against
  a capacity of 9 that counts the strap's blocked tracks; 16 in the
  strip below the array and at its west end (y under 30 um), two at the
  mouth of the channel between tile rows 0 and 1.
* M6: 10 gcells, eight of them in the strip at y = 8.0 um.

Every M7 gcell over, and nine of the ten on M6, held a guide of a
register tree's inner net (a clock net that drives buffers or clock
gates, not flip-flops), such as
``clknet_3_1_0_clknet_clk_band_regs`` (23 of the gcells) and
``clknet_1_1__leaf_clknet_clk_band`` (17). Apart from the via stacks down
to their pins, their guides lay on M6 and M7 only. The stage meant to route those nets on the
signal layers: it marks them as signals for each route. The router,
however, first marks every net of the timer's clock network as a clock
(``[INFO GRT-0019] Found 2247 clock nets``: the 2,224 register tree nets
and the trunk and tile tree) and holds each clock net that drives no
register to the clock layers, M6 and M7. The two-dimensional route sees
the capacity of M3, M5 and M7 together in a strap column; the layer
assignment then has only M7 for those nets, where the strap leaves about
one track.

2. Top-t15: every inner net on the signal layers (commit 3506c87)
=================================================================

The stage's first route now runs before the constraints are read, so
that the timer knows no clock (``Found 0 clock nets``) and the marking
holds; the constraints are read after it, for the repair. The stage
checks the router's message and stops otherwise. Run on top-t12's log,
that check stops as it should (``global_route: the first route saw clock
nets in the timer``).

Top-t15's first route ended after 40 rounds with no overflow on any
layer (1,377,781 um of wire). Its timing on the route's estimates,
before the repair:

.. code-block:: text

   setup SS: worst -529.6 ps, tns -49194.3 ps
   hold  FF: worst -383.1 ps, tns -128631.2 ps
   clock SS: top    8774 flops, arrival min  527.5 max  998.1 mean  590.0 ps, skew 470.6 ps
   clock SS: tile     16 pins,  arrival min  435.0 max  451.5 ps, flops 546.9 to 628.1 ps

After the tree the top's flip-flops had read 503.8 to 563.0 ps and the
tile pins 383.2 to 383.5 ps. The platform's layer values give M2 and M3
46 and 36 ohm/um against 12 on M6 and M7, and the region trees' long
inner nets (up to 320 um between their pins) now ran on the low layers.
The run was stopped as the repair began: a hold repair against 470 ps of
skew would have filled the top with delay cells.

3. Judgment routes of 15 rounds
===============================

================================ ======== ================ ================ ======== ========
Route (top-t12's clock tree)     Over     Top flip-flops   Tile pins        Setup SS Hold FF
================================ ======== ================ ================ ======== ========
Constraints first, as top-t12    248      493.7 to 590.2   407.2 to 422.6   -90.0    -38.0
Clock layers M5 to M7            135      517.4 to 701.4   453.5 to 493.6   -240.6   -124.5
Clock layers M4 to M7            131      546.1 to 779.2   555.6 to 595.1   -124.2   -174.3
M3 and M5 held back in strap     159      502.0 to 615.1   419.5 to 428.9   -96.6    -59.1
columns (adjustment 0.9)
Inner nets up to 50 um on the    160      497.1 to 604.2   408.2 to 423.7   -77.8    -24.8
signal layers (commit 32c48ea)
================================ ======== ================ ================ ======== ========

Arrivals in ps at SS, slacks in ps; overflow in gcells. The top-t12 route
left M7 149 and M6 52; the last row M6 86, M4 29, M2 24 and M7 21.

* With the clock layers widened to M4 or M5, the trunk and tile tree
  moved down as well, and the tile pins spread by 40 ps. In a route of
  M4 to M7 with no rounds at all, 1,136 um of the trunk's and tile tree's
  guides lay on M4 against 456 um on M7; that route read 543.4 to
  620.7 ps at the top's flip-flops and 438.2 to 442.7 ps at the tile
  pins: the rounds' detours moved the clock.
* A second pass that was to route the trunk and tile tree again on M6 and
  M7 alone, incrementally, after a first route on M4 to M7, rerouted no
  net (``GRT-0009 rerouting 0 nets``): disconnecting one pin of each net
  and connecting it again to the same net did not make the router route
  the net again. It decided nothing.
* With the strap-column adjustment the router printed negative resources
  for M3 and M5 (-2,049,977,620 on M3); what the adjustment did to the
  capacities was not understood, and it was not pursued.

In the last route, what is left lies in the west mouth of the channel
between tile rows 0 and 1 (x = 160 to 165 um, y = 105 to 130 um): M6 60
gcells, M4 23 and M2 20, whose 185 nets with M6 guides there are
signal nets (feature rows, scan, drain data and unnamed nets) but one, the
array region tree's root net ``clknet_0_clknet_clk_array``; and M7 at
x = 100 to 102 um in the band (16). The channel between tile rows is 9.97 um high (tile
row 0 ends at y = 113.7 um, row 1 begins at 123.7 um).

Commit 32c48ea keeps the marking of commit 3506c87 for the register
trees' inner nets whose pins lie within 50 um (half perimeter): 2,193
nets, against 31 longer ones that stay on M6 and M7 with the trunk.

4. Top-t16: the stage's route of commit 32c48ea
================================================

The stage's first route ran its 60 rounds (about 40 s each at first,
over a minute at the end) and stopped the stage with 28 gcells over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550456        400782           15.71%             0 /  0 /  0
   M4             2463692        323006           13.11%             0 /  0 /  0
   M6             2683094        226691            8.45%             1 /  0 /  7
   M7             3660725        428990           11.72%             0 /  1 / 21
   Total         17113816       2272729           13.28%             1 /  1 / 28
   [ERROR GRT-0116] Global routing finished with congestion.

Each gcell over carries one wire too many, and all but three of them lie
on one clock net that the stage holds to M6 and M7:

====================================== ================================ =======
Net                                    Where                            Gcells
====================================== ================================ =======
``clknet_1_1__leaf_clknet_clk_band``   M7, strap column at x = 102.0 um 16
(17 pins over 320 um)                  in the band, y = 173.9 to 182.4
``clknet_3_3_0_clknet_clk_strip_regs`` M7, strap column at x = 296.4 um 5
                                       in the strip, y = 15.4 to 17.7
``clknet_0_clknet_clk_array``          M6, mouth of the channel between 5
                                       tile rows 2 and 3, y = 308.4 um
``feat_row_data[12]``,                 M6, mouth of the channel between 2
``u_weight_dist.g_row[1].row_q[12]``   tile rows 0 and 1
====================================== ================================ =======

The overflow of the band's strap columns thus fell from 120 gcells on
many nets to 16 on one, and the channel mouths, where top-t11 and
top-t12 had left most of their overflow, hold three.

5. Top-t17 and other tries on the residue
=========================================

* Top-t17 (working tree, not committed): every inner net on the signal
  layers again, with the first route's layers assigned by resistance
  (``-resistance_aware``). Its judgment route ran 15 rounds, after which
  the router took the wide rule off ``clknet_clk_tiles_south_west``
  (GRT-0273) and ran 15 more: 139 gcells over (M6 103, M2 22, M4 14, M7
  0), the top's flip-flops at 526.2 to 737.5 ps and the tile pins at
  426.2 to 438.3 ps at SS, hold -140.7 ps at FF. The stage's route was
  stopped in its 25th round.
* A judgment route with the router's three-dimensional CUGR
  (``-use_cugr``, 55 s) ended with 3,950 nets over (1,766 wire overflow
  in its own count), though its clock read 499.9 to 569.9 ps at the top's
  flip-flops and 355.9 to 381.0 ps at the tile pins.
* A second, incremental pass that was to route only the long inner nets
  again with M5 allowed (``grt::add_net_to_route`` on each, the clock
  layers set to M5 to M7, then ``global_route -end_incremental``) printed
  the same totals and rerouted nothing. Its first route (commit
  32c48ea's marking, five rounds, after which the router took the wide
  rule off ``clknet_clk_tiles_south_west`` and ran five more) read 178
  gcells over and a clock of 497.1 to 581.8 ps at the top's flip-flops
  and 365.5 to 370.1 ps at the tile pins: the rounds' detours move the
  clock, as the M4 to M7 route showed.

Judgment routes of 60 rounds, as the stage's first route (scratch
scripts, 7 threads), with the threshold at 50 um (commit 32c48ea) and at
60 um:

========================================== ================ ================
Figure (SS unless named)                   50 um            60 um
========================================== ================ ================
Inner nets on the signal layers            2,193            2,198
Gcells over after 60 rounds                28 (M6 7, M7 21) 20 (M6 4, M7 16)
Top flip-flops' clock                      497.1 to 664.2   497.0 to 650.7
Tile pins                                  408.2 to 423.2   407.1 to 426.4
Setup SS / FF                              -904.2 / -453.1  -909.0 / -508.1
Hold SS / FF                               -58.2 / -98.5    -43.5 / -82.4
========================================== ================ ================

The 50 um route repeats top-t16's layer table exactly. At 60 um the
strip's net (``clknet_3_3_0_clknet_clk_strip_regs``, 51.7 um) leaves the
clock layers and its five gcells go; the band's 16 stay. After 60 rounds
the worst setup path runs from ``u_broadcast.g_row[0].row_q[11]`` to
tile 0's ``feat_data[11]`` through column 0's inverter, which drives
58.5 fF and reaches the pin with 1,537.5 ps of slew: the rounds detour
signal nets as well as clock nets, and the stage's repair, which has not
run on such a route, would have to buffer them.

6. Open
=======

* No top is routed on the tile model of 01292bb yet. The stage stops on
  any overflow, by design: the detailed route starts only from a global
  route without it.
* The residue of commit 32c48ea is one wire too many in each of 28
  gcells, on three clock nets that the stage holds to M6 and M7 and two
  signal nets in the channel mouths. Ways not yet tried: clock tree nets
  no longer than about 100 um below the hops, by the tree's own
  construction, so that all of them can route on the signal layers; or
  the trunk, tile tree and hops routed and fixed before the rest.
* The clock at global-route estimates depends on the rounds: the top's
  flip-flops read 497 to 582 ps after five rounds, up to 604 ps after 15
  and up to 664 ps after 60 (commit 32c48ea), against 504 to 563 ps after
  the tree.
* Neither the hold repair of the stage nor its setup repair has run on
  a route of the new tile model.
