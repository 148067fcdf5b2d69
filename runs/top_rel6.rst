.. ============================================================================
.. top_rel6.rst: release run rel-6, the top with the finder's gallop
.. ============================================================================

=====================================================
Run rel-6: release run of the top with the gallop
=====================================================

Run rel-6 is ``make signoff SIGNOFF_JOBS=10`` from commit ad2aecd, in a
build folder where ``make tile-views`` (8 threads, CPUs 0 to 7) had built
the tile from f2238d1 earlier the same day. The tile's inputs are those of
2aef480, so the tile is rel-5's design laid out again, and the release run
found its stamps current and did not build it a second time; its
sign-off ran again beside the top's flow. The only change of a build input
of the top since rel-5 is the finder engine (``rtl/sct_finder_engine.sv``),
so the top was built again from synthesis. It is the first layout of the
top with the gallop.

1. The change
=============

A slot's merge reached a target far past its pointer in one of three ways:
its own bound, a prediction checked in its first compare, or a walk of one
pair a cycle with the far jump (the start search, 19 cycles) after 16
pairs, or 48 once a slot in range had settled. Where a window's targets at
one offset lie apart unevenly, no prediction fits, and the list walked. The
testbench's ``uneven_4_13``, ``uneven_13_22`` and ``uneven_4_13_22`` cases
(``test=masks``, 90917b3) hold such windows: the targets of window 1 at
offset 4 lie 91 and 1 entries apart by turns.

At ad2aecd a slot whose walk passes two pairs gallops: while the two pairs
already read are merged, the engine reads the pairs 4, 8, 16 and so on
past the slot's pair, one a cycle, until a pair's even entry is not below
the target; from a distance of 16 pairs on, a binary search narrows the
last interval to four pairs, and the merge resumes there (specification,
section 3.1). A slot gallops once. The far jump and its two thresholds are
gone; the bound and the predictions stay.

2. RTL figures
==============

The testbench at 90917b3 and at ad2aecd (``test=masks``, cycles from the
first weight beat to the last; 256 or 384 cycles is one beat a cycle):

=================== ======= ========== ==========
Case                Beats   90917b3    ad2aecd
=================== ======= ========== ==========
uneven_4_13         256     345        256
uneven_13_22        256     281        256
uneven_4_13_22      384     439        384
=================== ======= ========== ==========

The earlier cases of ``test=masks`` (cube, slab, gap, straddle, jump, apart
and spread) keep one beat a cycle, and the bench figures did not move:
8.0000 cycles a pair at full residency, 8.4482 over whole blocks, 53.76 on
the sparse block and 13.3333 with one offset. With the change,
``signoff run signoff/hoya_sct.toml --only lock,design,bench,mutants,coverage
-j 7`` passed all five: bench 15 of 15, the two mutant items, and coverage
with 2 of the top's 544 points left out (the default branch of the engine's
state machine, excluded before, is no longer there).

Probes outside the testbench. Thirty blocks built like ``uneven_4_13`` (N
of 96 to 504, window 1's neighbour rows followed by rows of
voxels that are no output's neighbour, of the lengths below, and the same
blocks mirrored to offsets 13 and 22) were run at 1e48a88 and at ad2aecd
in a Verilator build (cycles for 256 weight beats; the cases not listed
run at 256 in both):

======================================= ============= ========== ==========
Row lengths after window 1's rows       Offsets       1e48a88    ad2aecd
======================================= ============= ========== ==========
118, 0, 118, 0, 118, 0, 118, 0          4, 13         433        256
118, 0, 118, 0, 118, 0, 118, 0          13, 22        369        256
60, 0, 60, 0, 60, 0, 60, 0              4, 13         285        256
5, 100, 3, 80, 20, 150, 7, 60           4, 13         338        256
5, 100, 3, 80, 20, 150, 7, 60           13, 22        274        256
10, 20, 40, 80, 160, 40, 20, 10         4, 13         280        264
30, 90, 30, 90, 30, 90, 30, 90          4, 13         321        268
30, 90, 30, 90, 30, 90, 30, 90          13, 22        257        256
======================================= ============= ========== ==========

The other rows tried (30, 0 by turns; 200, six 0 and 250; eight of 50, 45,
20, 12 or 8; 0, 60 by turns; six 60 and two 0; 6, 30 by turns) run at one
beat a cycle in both. Two spacings stay below one beat a cycle with the
gallop, by 8 and 12 cycles: there every one of window 1's eight targets at
offset 4 lies 5 to 80 pairs on, each gallop costs about 2 log2 G + 8
cycles, and the eight together exceed the 128 cycles of window 0's
weights. The engine reads one pair a cycle and a probe's result is known
two cycles after its address, so such a list is bound by its read port;
no change for these spacings was made. The two that miss went into the
testbench as ``test=uneven_probe`` (e9bbbfd), which fails and stays out of
the sign-off's bench list; the README lists the miss.

3. Course of the run
====================

The run started at 14:28 on the build machine's clock:

=============================== ======== ==========================================
Step                            Ended    Result
=============================== ======== ==========================================
Tile                            0 h 00   built before the run, stamps current
Top synthesis to placement      0 h 19   9,152 flip-flops, setup +14.3 ps at SS
Top clock tree                  0 h 25   setup +12.3 ps at SS, hold +0.4 ps at FF
Tile sign-off and checks        beside   SIGNOFF PASS, every check passes
Top global route stage          1 h 29   no overflow; 554 delay cells; section 4
Top detailed route              3 h 23   54 router markers; section 5
Top final stage and GDS         3 h 26   section 5
Top's own checks and views      beside   section 6
Top sign-off                    5 h 08   SIGNOFF OPEN; section 7
=============================== ======== ==========================================

The tile's sign-off gave ``SIGNOFF PASS sct_tile`` with setup +152.8 ps at
SS and hold +5.1 ps at FF, and its floorplan, scan and stage-balance checks
passed (stage spread 51.9 ps). These figures differ from rel-5's by
0.1 ps and its wire length by 14 um (130,386 um), since the tile was
routed again on this machine from the same inputs. ``make reset-sim``
passed with the gallop, elaborated in Icarus.

4. Top: clock tree and global route stage
=========================================

The clock tree stage put in 1,370 trim buffers and 12 root stages and
reached each SRAM more than 60 um from its tree buffer through a chain of
BUFx12f, the farthest ``u_feat_ram3`` at 199.2 um in 2 hops. The global
route stage's first route, against rel-5's:

================================ =============== ===============
First global route               rel-5           rel-6
================================ =============== ===============
Setup at SS                      -247.4 ps       -164.2 ps
Hold at FF                       -96.1 ps        -91.5 ps
Insertion, all flip-flops, SS    651.4 ps        663.9 ps
Skew, all flip-flops, SS         140.5 ps        155.4 ps
================================ =============== ===============

The hold windows put in 419, 135 and 0 delay cells (554; rel-5: 484), and
the stage ended with no overflow in its routes at setup -56.5 ps at SS,
hold -19.1 ps at FF (``tile[15].u_tile/scan_en``, with no setup room for a
delay cell) and 598.7 ps of insertion and 90.2 ps of skew at SS (rel-5:
-55.0 ps, -11.3 ps, 618.9 ps and 116.1 ps).

5. Top: detailed route and final stage
======================================

The detailed route ran its 30 rounds in 1 h 50 min at 8 threads, with
33.3 GB at its peak (rel-5: 1 h 18 min and 34.7 GB):

.. code-block:: text

   markers by round: 20531, 2460, 1216, 221, 154, 154, 150, 150, 149, 147, 142,
                     136, 128, 126, 120, 109, 100, 105, 90, 87, 84, 84, 79, 79,
                     75, 64, 60, 57, 57, 54, 54
   detail_route: 54 router markers
   detail_route: 0 antenna nets

Of the 54 markers (rel-5: 61), read from the router's report with the
strips in place: 34 between a net and a strip only, 14 between a net and
a tile at five places (``feat_row_data[18]`` at tile 0, ``tile_in_2_586``
and ``tile_in_2_589`` at tile 2, ``tile_in_3_567`` at tile 3, ``net105``
at tile 14 and ``net121`` at tile 15, on M4 to M6), and 6 Rect_Only on M6
on the clock nets ``clknet_clk_tiles`` and ``clknet_clk_strip_hop``. No
marker lies between two nets or at a tile clock pin.

The final stage and the GDS took 3 minutes. On the flow's own extraction,
against rel-5's:

============================== ============ ============
Final stage, flow extraction   rel-5        rel-6
============================== ============ ============
Setup at SS                    -27.1 ps     -74.2 ps
Hold at FF                     -41.8 ps     -29.4 ps
Insertion, all flip-flops, SS  613.8 ps     588.2 ps
Skew, all flip-flops, SS       150.8 ps     124.9 ps
Skew, all flip-flops, FF       140.4 ps     106.7 ps
============================== ============ ============

The worst setup path runs from ``u_drain.row_slot[1]`` into tile 0, through
a hold cell of the global route stage (``hold28991``, 100.5 ps) and five
buffers. The worst hold path at FF ends at the broadcast's row register
``u_broadcast.g_row[3].row_q[32]`` from ``scan_in[215]``.

6. The project's own checks on the top
======================================

Run from the same build beside the sign-off, as ``make signoff`` runs
them:

.. code-block:: text

   make LEVEL=hoya_sct check-floorplan   CHECK FLOORPLAN PASS (longest chain 382 flip-flops)
   make LEVEL=hoya_sct scan-sim          SCAN SHIFT PASS (216 chains, 78,384 flip-flops)
   make vt-mix                           VT MIX PASS (SLVT 11.72% of 553,192 cells)
   make flat-inputs                      both levels' parasitics exported (signoff --only parasitics)
   make flat-clock                       FLAT CLOCK FAIL
   make flat-timing                      FAIL (func SS setup -62.5 ps, func FF hold -28.1 ps)

The flat clock check over all 78,384 flip-flops:

.. code-block:: text

   pass  insertion SS     588.2 ps, limit 600 ps, 78384 flip-flops
   FAIL  skew SS          117.5 ps, limit 100 ps, earliest 470.7 ps, mean 527.8 ps
         split SS         pin to 16 block clock pins 353.7 to 369.3 ps, inside a block 178.5 to 181.4 ps, skew inside 52.8 ps
         split SS         9152 flip-flops of the top's own 470.7 to 588.2 ps
   pass  insertion FF     399.0 ps, limit 600 ps, 78384 flip-flops
   FAIL  skew FF          106.7 ps, limit 100 ps, earliest 292.2 ps, mean 351.8 ps

Against rel-5 (613.8 ps and 137.6 ps at SS, 140.4 ps of skew at FF) the
insertion now meets its limit and the skew is 20.1 ps lower at SS; the
clock tree script is unchanged, so the gain comes from this placement of
the top. The hand-off views were built from the same routed top and the
flat inputs' parasitics into a separate folder (``make macro-views
MACRO_RUN=rel-6 MACRO_PARASITICS=build/signoff/hoya_sct_flat/parasitics
MACRO_VIEWS=build/macro_views_rel6``), and ``make check-macro-views`` on
that folder passed (``CHECK MACRO VIEWS PASS``): every model's port timing
within 5 ps of the routed top's, and the six delivered SDCs equal to the
sign-off's worst slacks to 0.000 ps.

7. Sign-off of the top
======================

``make signoff-top SIGNOFF_RECORD=--record`` (``signoff run
signoff/hoya_sct.toml -j 10 --record``), beside the checks above, in 100
minutes:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench, coverage, crossings, gatesim,
         rtl, mutants, grid, placement, lvs, parasitics, corners, power, macros,
         exceptions, constrained, sdc, levels, goals, faults
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        31 of 36 items passed
   OPEN  drc          3 of 6 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  clocks       8 of 10 items passed
   OPEN  routing      5 of 9 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=36911 cell_area_um2=8059.4 wire_length_um=1.2371e+06 power_mw=315.43
            setup_slack_ns=-0.074171 hold_slack_ns=-0.028079
   SIGNOFF OPEN hoya_sct (not signed off): 24 passed; open: routing, ir, drc, slack, clocks, electrical

The release run ended with ``signoff: failed steps: flat-clock
flat-timing`` (section 6); the sign-off step itself did not fail, since
its items are open with their pending rows rather than failed. The bench,
coverage and mutant checks pass on the gallop, and the fault
check passes, with the four-state simulation compiled in Icarus. Every
open item stands with its figure in the pending list. The slack check's
figures:

.. code-block:: text

   fail setup/func/SS: -0.074171 ns, u_drain.row_slot[1] to tile[0].u_tile/drain_slot[1]; 20 of 21637 endpoints miss
   fail hold/func/TT:  -0.006204 ns, u_weight_dist.g_stage[2].stage_q[210] to g_row[1].row_q[82]; 7 of 21637
   fail hold/func/FF:  -0.028079 ns, u_weight_dist.g_stage[2].stage_q[485] to g_row[3].row_q[101]; 168 of 21637
   (shift mode alike for hold; hold at SS passes)

Against rel-5, the port register skew passes at SS and falls from 80.7 ps
to 61.2 ps at FF, hold at FF improves from -41.8 ps on 336 endpoints to
-28.1 ps on 168, the static drop from 3.39% to 3.23%, the DRC markers from
24 to 21 and the sign-off's routing markers from 30 to 20. Setup at SS is
23.6 ps worse, now on the drain's slot registers into the tiles rather
than on scan inputs.

8. Open
=======

* Setup into the tiles from ``u_drain.row_slot`` runs through a delay cell
  that the global route stage put in for hold; it is not traced further
  in this record.
* The weight distribution's row registers are still the top's latest and
  hold the hold misses at FF and TT, the port register skew and the flat
  skew.
* The router markers at the tiles' edges (five places, none at a tile
  clock pin), the Rect_Only markers on two clock nets, the slew pins, the
  static drop and the 21 DRC markers are not traced further in this
  record.
* The hold ECO and the marker stage were not run on this route.
* The two spacings of ``test=uneven_probe`` stay below one weight beat a
  cycle (section 2).
