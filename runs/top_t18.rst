.. ============================================================================
.. top_t18.rst: clock-layer cells off the M7 straps, and the hold windows
.. ============================================================================

==========================================================================
Runs top-t18 to top-t20: a first route without overflow
==========================================================================

Top-t18 and top-t19 are development builds of the global-route stage on top-t12's
clock tree database (``runs/top_t10.rst``, commit 8b36628 with the lanes
of 672b174), whose earlier stages' stamps matched, at 8 threads on CPUs
0 to 7. Scratch scripts ran at 1 to 7 threads on CPUs 8 to 14.

1. Cause of top-t16's residue
=============================

Top-t16's first route (``runs/top_t15.rst``) ended its 60 rounds with 28
gcells over, each by one wire. The router routes in two dimensions first,
with the capacity of all layers of a gcell edge counted together, and
assigns layers after. A net that it holds to M6 and M7 (a clock net that
clocks no flip-flop or clock gate and is not among the short register
tree nets that the stage marks as signals) can take only M7 for a
vertical run. Where two pins of such a net lie in the gcell column of an
M7 strap pair, the two-dimensional route runs between them inside that
column, whose M3 and M5 capacity it counts, and no M7 track is left
there:

* ``clknet_1_1__leaf_clknet_clk_band``: the inputs of
  ``clkbuf_leaf_12`` and ``clkbuf_leaf_13`` of the band's tree at
  x = 102.4 and 102.6 um, y = 175.6 and 183.5 um, under the VSS strap at
  x = 102.0 to 102.6 um: the 16 M7 gcells at x = 102.03 um.
* ``clknet_3_3_0_clknet_clk_strip_regs``: its driver's output at
  x = 297.4 um, under the strip's strap pair: the five M7 gcells at
  x = 296.4 um.

The gcell grid's capacity and usage in the database give a capacity of 9
and a usage of 10 in each of those gcells, with the one clock net's guide
the only M7 guide there. The other seven lay at the channel mouths by the
west edge of tile column 0 (x = 162.45 to 167.0 um), on M6.

2. What the stage does now
==========================

Commit 76eb74d, before the first route: every cell with a pin on a net
that the router holds to M6 and M7, and whose pin lies within 0.6 um (a
gcell) of an M7 strap pair, moves along its row to twice that distance
and is legalized; the legalizer puts some back, so the cells left move
again, further each pass. On top-t12's clock tree database (trial on
CPUs 12 to 14):

.. code-block:: text

   global_route: 48 M7 strap columns, 188 pins on nets held to M6 and M7, 52 moves off the columns, 0 pins left in them

The legalization's largest move was 1.5 um (total 49.4 um).

The stage reads each route's overflow from the gcell grid by layer,
lists it in ``5_1_overflow.rpt`` and stops on it. Commit 76eb74d let the
first route leave ten gcells over by one wire; commit 6349bf7 stops the
stage on any, as before, since top-t18 left none. Run on the database
of the 60-round judgment route of top-t16's stage (28 gcells over), the
check stops as it should:

.. code-block:: text

   global_route: first route: 28 gcells over, by at most 1.0
   Error: ... global_route: first route left 28 gcells over, by up to 1.0 wires; see .../5_1_overflow.rpt

3. Top-t18 (commit 76eb74d)
===========================

The first route converged after 46 of its 60 rounds (74 minutes) with no
overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550168        406085           15.92%             0 /  0 /  0
   M3             3240630        537969           16.60%             0 /  0 /  0
   M4             2463692        315887           12.82%             0 /  0 /  0
   M5             2515219        318572           12.67%             0 /  0 /  0
   M6             2683094        224714            8.38%             0 /  0 /  0
   M7             3660725        453614           12.39%             0 /  0 /  0
   Total         17113528       2256841           13.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1386982 um
   global_route: first route: 0 gcells over, by at most 0

Its timing on the route's estimates, before the repair:

.. code-block:: text

   setup SS: worst -1170.8 ps, tns -14076.3 ps
   setup FF: worst -539.1 ps, tns -1539.5 ps
   hold  SS: worst -30.8 ps, tns -431.5 ps
   hold  FF: worst -70.3 ps, tns -13016.0 ps
   clock SS: top    8774 flops, arrival min  503.8 max  638.2 mean  537.3 ps, skew 134.3 ps
   clock SS: tile     16 pins,  arrival min  420.8 max  489.4 ps, flops 532.7 to 666.1 ps
   clock SS: all flops, insertion 666.1 ps, skew 162.3 ps
   clock FF: all flops, insertion 451.7 ps, skew 140.3 ps

The worst setup path is a feature net from ``u_broadcast.feat_q[19]``
to the row register ``u_broadcast.g_row[3].row_q[19]``, whose inverter
drove 46.7 fF with 736 ps of slew; the worst hold path at FF runs from
``u_broadcast.feat_q[41]`` (clock 298.0 ps) to
``u_broadcast.g_row[0].row_q[41]`` in a lane (clock 436.0 ps). The
repair then inserted 1,315 buffers in 767 nets for slew and
capacitance, and the setup repair ended at +5.0 ps (one endpoint inside
its 5 ps margin); the route after it and the route after the second
slew repair (599 buffers in 390 nets) left no gcell over.

The stage then stalled in its first hold window. A backtrace of the
process showed each ``insert_buffer`` of the delay cells routing its
changed nets again through the whole grid (``FastRouteCore::run`` under
``GlobalRouter::updateDirtyRoutes``, called as the parasitics guard of
the insertion closed), since the global route's parasitics were in
force. The legalizer's counts show about 250 cells gone in after an hour
(the hold TNS at FF before the repair was -13.0 ns; how many endpoints
the window had found was still in the process's unwritten output), and
the run was stopped at 3 h 19 min.

4. The hold windows on placement estimates (commit f692ea2)
===========================================================

In each hold window the misses are read once on the routes, as before;
while the cells go in, the parasitics source is the placement
(``est::set_parasitics_src placement``), so each new net takes the
placement's estimate, and the window's incremental route and the
estimate after it time every new net on its route. A scratch script on
the database of the 60-round judgment route with the threshold at 60 um
(``runs/top_t15.rst``; routes read back from its guides) ran one window:

.. code-block:: text

   hold_cells: pass 1: 524 endpoints below 40 ps, 524 cells inserted
   TEST: 524 cells in 12 s
   TEST: legalize and route in 24 s
   hold  SS: worst 7.8 ps, tns 0.0 ps
   hold  FF: worst -17.4 ps, tns -51.0 ps

That database had no repair, so its setup (-555.7 ps at SS) says
nothing of the stage. Its clock after the window's incremental route
read 508.5 to 580.9 ps at the top's flip-flops and 388.9 to 393.1 ps at
the tile pins at SS. Read in a new session from the same database before
any change (the reading behind the lanes' clock in section 5), the latest top flip-flop was at
650.7 ps, as in the session that routed it (497.0 to 650.7 ps, tile
pins 407.1 to 426.4 ps). The window's incremental route thus changed the clock nets'
estimates as well. Two more scratch reads of the same database: an
empty incremental window (no change between its start and end) left
every clock figure as it was, and setting the parasitics source to the
placement and estimating on the routes again also left 650.7 ps. The
change is therefore in the nets that the window changed: its cells'
nets and those of the cells that their legalization moved, whose nets
the window routes again. Which clock nets were among them was not
traced.

Top-t19 is the stage of commit f692ea2 on the same clock tree database.
Its first route, its timing before the repair and the repair's first
pass came out the same as top-t18's, figure for figure (46 rounds,
1,386,982 um, setup -1170.8 ps at SS, 1,315 buffers). It was still in
the second slew repair 2 h 5 min into the stage when this record was
written: a backtrace showed ``repair_design`` routing the whole grid
again for each repeater it made (``FastRouteCore::run`` under
``updateDirtyRoutes``, called from ``ensureWireParasitic`` in
``resizeToTargetSlew``), the same cost as the hold window's; the
repairs took top-t18 about an hour after its first route. Its hold
windows and the detailed route had not started.


5. Trial top-t20: the array region's tree at the band's edge
=============================================================

A working-tree change of the clock tree stage (not committed) built the
array region's tree by hand instead of with the tree builder: a BUFx12f
at the band's edge (2 um west of tile column 0) level with each of the
four channels' clock gates, two branch buffers between the pairs of
channels and the root between them, all on the band's edge. Run on
top-t12's detailed placement at 7 threads on CPUs 8 to 14:

========================================== ================ ================
Figure (SS, placement estimates)           top-t12          top-t20
========================================== ================ ================
Array region before staging (pins)         447.3 to 496.9   471.6 to 511.6
Top flip-flops after the tree              503.8 to 563.0   511.0 to 563.0
Tile pins                                  383.2 to 383.5   383.2 to 383.5
All flip-flops, insertion and skew         563.0, 67.9      563.0, 67.9
Trim buffers, root stages                  930, 13          677, 13
Setup SS / hold FF after the repair        +5.5 / 0.0       +8.9 / +2.2
========================================== ================ ================

``u_feat_ram3``'s clock buffer was then fed beside the north channel's
buffer (121.1 um away) instead of the band's tree (196.6 um). Judgment
routes of 15 rounds with the stage's first lines (the cells off the strap
columns) on both databases did not end within their rounds, and the
router took the wide rule off ``clknet_clk_tiles_south_west`` and
``clknet_clk_tiles_south_west_0`` (GRT-0273) and started its rounds
again, on both alike; they were stopped, so the trial decided nothing on
the route. A judgment route on this placement has to run to convergence,
as the stage's did in 46 rounds.

6. Open
=======

* Top-t19's hold windows, and the detailed route, sign-off and flat
  checks that follow the stage: not run in this record.
* The repair passes of the stage: each repeater of ``repair_design``
  reroutes the whole grid while the route's parasitics are in force
  (section 4); the placement estimate for the new nets, as in the hold
  windows, has not been tried there.
* The lanes' clock: in the 60-round judgment route at 60 um the latest top
  flip-flops (up to 650.7 ps at SS) were the row registers of the lanes
  in the channels, behind the array region's root net
  ``clknet_0_clknet_clk_array``, which the tree builder placed at the
  band's edge (x = 161.1 um, y = 256.1 um) because the tree's centre
  falls inside tile 8; that net reached its load in the channel between
  tile rows 1 and 2 with 218.8 ps of slew and 65.9 ps of wire delay.
* Hold at FF between the band's broadcast registers and the lanes
  (138 ps of clock apart on top-t18's estimates).
* Stage logs and reports of these runs stay in their build folders; only
  the excerpts above are kept.
