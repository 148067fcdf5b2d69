.. ============================================================================
.. top_rel5.rst: release run rel-5, both levels with the finder's moves
.. ============================================================================

=========================================================
Run rel-5: release run of both levels with the new finder
=========================================================

Run rel-5 built both levels from an empty ``build/`` folder on a newly set
up build machine: ``make tile-views`` (tile at 8 threads on CPUs 0 to 7)
from commit 2aef480, then ``make signoff SIGNOFF_JOBS=10`` from commit
1a1ac52, whose only changes of a build input since are the finder's RTL
(``rtl/sct_finder.sv`` and ``rtl/sct_finder_engine.sv``) and the top's
clock tree script of 979e8b6. The tile's inputs are those of rel-4, so the
tile was built again without a change. It is the first layout of the top
with the finder's far jump of 8329fd7, the slot moves of 1a1ac52 and the
SRAM clock chains of 979e8b6.

1. Course of the run
====================

The run started at 22:27 on the build machine's clock:

=============================== ======== ==========================================
Step                            Ended    Result
=============================== ======== ==========================================
Tile, synthesis to GDS          0 h 35   section 2
Tile views                      0 h 38   LEF, Liberty at SS, TT and FF
Top synthesis to placement      1 h 07   36,173 cells with the 24 macros, 9,066 flip-flops
Top clock tree                  1 h 13   setup +12.7 ps at SS, hold +3.8 ps at FF
Top global route stage          2 h 21   no overflow; 484 delay cells; section 3
Tile sign-off and checks        beside   SIGNOFF PASS; reset-sim fails, section 2
Top detailed route              3 h 41   61 router markers; section 4
Top final stage and GDS         3 h 44   section 5
Top's own checks and views      beside   section 6
Top sign-off                    5 h 01   SIGNOFF FAIL; section 7
=============================== ======== ==========================================

2. RTL and tile
===============

The finder of 1a1ac52 lets a slot move its merge ahead in its first
compare, to its own bound or to a checked prediction, and return when the
prediction lies past its target (specification, section 3.1). The
testbench's cases of full windows whose outputs lie apart, at 8329fd7 and
at 1a1ac52 (``test=masks``, cycles from the first weight beat to the last):

=================== ======= ========== ==========
Case                Beats   8329fd7    1a1ac52
=================== ======= ========== ==========
apart_13_14         256     360        256
apart_13_14_short   256     297        256
apart_12_13_14      384     559        384
apart_10_16         256     361        256
apart_4_13          256     287        256
spread_13_22        256     287        256
spread_13_14_22     384     384        384
=================== ======= ========== ==========

The bench figures did not move: 8.0000 cycles a pair at full residency,
8.4482 over whole blocks and 53.76 on the sparse block.

The tile rebuilt as in rel-4 and signed off with setup +152.7 ps at SS and
hold +5.1 ps at FF, a stage spread of 51.8 ps (``make stage-balance``),
and its floorplan and scan checks passed. ``make reset-sim`` failed in this
run before it simulated: Icarus would not elaborate the finder engine of
1a1ac52, which used ``run``, ``pair_one_q`` and ``pair_two_q`` ahead of
their declarations (Verilator and Yosys's ``read_slang`` accept this). The
declarations moved up in a later commit, with which the reset simulation
passes; the laid-out logic is the same.

3. Top: clock tree and global route stage
=========================================

The clock tree stage now reaches each SRAM more than 60 um from its tree
buffer through a chain of BUFx12f (979e8b6). It reported:

.. code-block:: text

   clock_tree: u_feat_ram3.u_ram/clk fed beside clkbuf_leaf_92_clknet_clk_band_regs, 215.2 um away, 2 hops
   clock_tree: u_feat_ram2.u_ram/clk fed beside clkbuf_leaf_92_clknet_clk_band_regs, 118.2 um away, 1 hops
   clock_tree: u_coord_ram_a1.u_ram/clk fed beside clkbuf_leaf_0_clknet_clk_band_regs, 69.2 um away, 1 hops
   clock_tree: u_coord_ram_a0.u_ram/clk fed beside clkbuf_1_1_0_clknet_clk_array, 98.1 um away, 1 hops
   clock_tree: 1405 trim buffers, 11 root stages

and ended on the placement's estimate at 563.9 ps of insertion and 70.5 ps
of skew at SS. The global route stage's first route, against rel-4's:

================================ =============== ===============
First global route               rel-4           rel-5
================================ =============== ===============
Setup at SS                      -169.5 ps       -247.4 ps
Hold at FF                       -149.4 ps       -96.1 ps
Insertion, all flip-flops, SS    704.1 ps        651.4 ps
Skew, all flip-flops, SS         195.3 ps        140.5 ps
================================ =============== ===============

The hold windows put in 416, 61, 6 and 1 delay cells (484; rel-4: 951),
and the stage ended with no overflow in its routes at setup -55.0 ps at SS,
hold -11.3 ps at FF (three SRAM address pins of ``u_coord_ram_a0`` with no
setup room for a delay cell) and 618.9 ps of insertion and 116.1 ps of skew
at SS (rel-4: -37.1 ps, +0.1 ps, 690.8 ps and 182.5 ps).

4. Top: detailed route
======================

The stage ran its 30 rounds in 1 h 18 min at 8 threads, with 34.7 GB at
its peak:

.. code-block:: text

   markers by round: 20931, 2795, 1315, 213, 192, 189, 187, 187, 172, 172, 172,
                     171, 168, 164, 155, 140, 137, 149, 120, 112, 111, 110, 103,
                     100, 80, 82, 70, 65, 65, 61, 61
   detail_route: 61 router markers
   detail_route: 0 antenna nets

Of the 61 markers, read from the router's report with the strips in
place: 31 between a net and a strip only, 21 between a net and a tile at
ten places (``tile_in_2_586``, ``tile_in_2_622`` and ``tile_in_2_682`` at
tile 2, ``feat_row_data[72]`` and ``net26436`` at tile 4, ``net22654`` at
tiles 8 and 12, ``net108`` at tile 14 and ``net34564`` at tile 15, on M4 to
M6), and 9 Rect_Only on M6 on ``clknet_clk_tiles_south_west_0`` (two
places) and ``clknet_clk_trunk_3``. No marker lies between two nets or at a
tile clock pin (rel-4: 59, two at tile clock pins).

5. Top: final stage
===================

The final stage and the GDS took 3 minutes. On the flow's own extraction,
against rel-4's:

============================== ============ ============
Final stage, flow extraction   rel-4        rel-5
============================== ============ ============
Setup at SS                    -29.2 ps     -27.1 ps
Hold at FF                     -45.6 ps     -41.8 ps
Insertion, all flip-flops, SS  670.6 ps     613.8 ps
Skew, all flip-flops, SS       208.3 ps     150.8 ps
Skew, all flip-flops, FF       177.6 ps     140.4 ps
============================== ============ ============

The worst setup path is again a scan input into a tile (``scan_in[33]`` to
``tile[2]``, 27.1 ps late through six buffers). The worst hold path at FF
ends at ``u_weight_dist.g_row[1].row_q[79]``, whose clock arrives at
447.9 ps against 282.7 ps at its launching stage register: the weight
distribution's row registers are still the top's latest, about 100 ps
after its mean, with the SRAM chains in place.

6. The project's own checks on the top
======================================

Run from the same build beside the sign-off, as ``make signoff`` runs
them:

.. code-block:: text

   make LEVEL=hoya_sct check-floorplan   CHECK FLOORPLAN PASS (floorplan and placed)
   make LEVEL=hoya_sct scan-sim          SCAN SHIFT PASS
   make vt-mix                           VT MIX PASS
   make flat-inputs                      both levels' parasitics exported (signoff --only parasitics)
   make flat-clock                       FLAT CLOCK FAIL
   make flat-timing                      FAIL (func SS setup -37.6 ps, func FF hold -41.8 ps, shift SS hold -8.8 ps)

The flat clock check over all 78,298 flip-flops:

.. code-block:: text

   FAIL  insertion SS     613.8 ps, limit 600 ps, 78298 flip-flops
   FAIL  skew SS          137.6 ps, limit 100 ps, earliest 476.3 ps, mean 525.6 ps
         split SS         pin to 16 block clock pins 353.4 to 365.5 ps, inside a block 176.1 to 181.1 ps, skew inside 52.7 ps
         split SS         9066 flip-flops of the top's own 476.3 to 613.8 ps
         SRAM SS          clock pins 493.5 to 540.4 ps, not judged
   pass  insertion FF     436.1 ps, limit 600 ps, 78298 flip-flops
   FAIL  skew FF          140.4 ps, limit 100 ps, earliest 295.8 ps, mean 350.2 ps

Against rel-4 (670.6 ps and 198.4 ps at SS, 177.6 ps of skew at FF) the
SRAM chains took 56.8 ps off the insertion and 60.8 ps off the skew at SS,
and the tile clock pins lie within 12.1 ps of each other.

The hand-off views were built ahead of the release run's own view step,
from the same routed top and the flat inputs' parasitics, into a separate
folder (``make macro-views MACRO_RUN=rel-5
MACRO_PARASITICS=build/signoff/hoya_sct_flat/parasitics
MACRO_VIEWS=build/macro_views_rel5``), and ``make check-macro-views`` on
that folder passed: every model's port timing within 5 ps of the routed
top's (the largest difference 2.3 ps, ``drain_data[33]`` at FF) and the six
delivered SDCs equal to the sign-off's worst slacks to 0.000 ps (func SS:
inputs setup -50.64 ps at ``scan_in[33]``, hold -6.71 ps at ``wgt_last``).

7. Sign-off of the top
======================

``make signoff-top SIGNOFF_RECORD=--record`` (``signoff run
signoff/hoya_sct.toml -j 10 --record``), unpinned, beside the checks
above, in 76 minutes:

.. code-block:: text

   PASS  lock, size, design, equiv, structure, bench, coverage, crossings, gatesim,
         mutants, grid, rtl, lvs, placement, macros, parasitics, corners,
         exceptions, constrained, sdc, power, levels, goals
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  drc          3 of 6 items passed
   OPEN  clocks       7 of 10 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  routing      5 of 12 items passed
   ERROR faults       1 of 2 items passed
         error ingest_busy_without_reset: the command fails without the fault: iverilog:
         rtl/sct_finder_engine.sv:244: error: Unable to bind wire/reg/memory `run'
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=36149 cell_area_um2=7926.1 wire_length_um=1.2231e+06 power_mw=315.18
            setup_slack_ns=-0.05064 hold_slack_ns=-0.041756
   SIGNOFF FAIL hoya_sct (not signed off): 23 passed; failed: faults; open: routing, ir, drc, slack, clocks, electrical

LVS traced every net to its pins (rel-4 failed only on a stale pending
row). The clocks check now fails only on the port register skew (77.1 ps
at SS, 80.5 ps at TT and 80.7 ps at FF against 50, rel-4: 97.1, 100.5 and
101.0 ps), since the clock slew passes. The slack check's figures:

.. code-block:: text

   fail setup/func/SS: -0.05064 ns, scan_in[33] to tile[2].u_tile/scan_in[9]; 25 of 21461 endpoints miss
   fail hold/func/SS:  -0.006707 ns, wgt_last to u_weight_dist.beat_last; 1 of 21461
   fail hold/func/TT:  -0.020874 ns, u_weight_dist.g_stage[2].stage_q[392] to g_row[3].row_q[8]; 19 of 21461
   fail hold/func/FF:  -0.041756 ns, u_weight_dist.g_stage[2].stage_q[207] to g_row[1].row_q[79]; 336 of 21461
   (shift mode alike for hold)

Setup on the scan inputs into the tiles is 20.3 ps worse than rel-4's,
and the hold misses at FF and TT moved from the broadcast's row registers
to the weight distribution's. The fault check's failure is the Icarus
compile of section 2, in the fault case that runs the four-state reset
simulation. With the declarations moved (1e48a88), ``signoff run
signoff/hoya_sct.toml --only faults,equiv,rtl`` gave ``PASS faults 2 of 2``,
``PASS equiv 6 of 6`` (the moved declarations against the routed netlist)
and ``PASS rtl 6 of 6``.

8. Open
=======

* The weight distribution's row registers are still the top's latest
  (613.8 ps at SS), and the hold misses at FF and TT, the port register
  skew and the flat clock's skew follow from that branch. The SRAM chains
  took the worst of rel-4's late branch away; this one is not traced
  further in this record.
* The router markers at the tiles' edges (ten places, none at a tile
  clock pin) and the Rect_Only markers on two clock nets, the setup misses
  on scan inputs into tile scan ports, the slew pins, the static drop and
  the 24 DRC markers are not traced further in this record.
* The hold ECO and the marker stage were not run on this route.
