.. ============================================================================
.. top_r2.rst: the top routed with the balanced clock tree
.. ============================================================================

===============================================================
Runs top-c6 to top-r3: routing the top with the balanced tree
===============================================================

All runs are on top-p8's placement (commit 771d258) at 8 threads. Timing
figures are the stages' own: placement estimates at the clock tree stage,
global-route estimates at the global route stage, and extracted parasitics
(``extract_parasitics`` with the platform's rules, read back for each
corner) on routed databases. Flip-flops inside a tile count as the tile
pin's arrival plus the tile view's clock tree path.

1. Clock tree again (top-c6)
============================

Run top-c6 is the clock tree stage of commit c2d4543, rebuilt from the
same placement. It repeats top-c5 to the tenth of a picosecond: 597.4 ps
insertion and 81.8 ps skew at SS, setup -5.4 ps at SS, hold +6.4 ps at FF.

2. Global route with an incremental route after repair (top-g3)
===============================================================

Run top-g3 is the global route stage of commit c2d4543 on top-c6. The
route had no overflow. Its repair put 538 buffers on 476 nets for slew and
capacitance, and worked 207 setup endpoints. The stage then legalized the
repaired cells and routed only the changed nets again.

=========================== ================== ==================
Figure                      before repair      after repair
=========================== ================== ==================
Setup, SS                   -105.5 ps          -91.9 ps
Setup TNS, SS               -7,078.5 ps        -218.8 ps
Hold, FF                    -29.5 ps           -142.6 ps
Hold, SS                    -9.3 ps            -135.4 ps
Tile clock pins, SS         450.1 to 465.0 ps  461.7 to 510.4 ps
Insertion and skew, SS      651.6, 100.5 ps    728.6, 174.8 ps
Insertion and skew, FF      437.0, 101.5 ps    500.3, 147.7 ps
=========================== ================== ==================

So the clock lost 77 ps of insertion and 74 ps of skew between the two
global-route estimates, and with it hold. A session that routed top-c6
globally and then opened and closed an incremental route with no change
left the figures as they were, so the incremental route alone does not
explain it; what in the repair and the route that followed does was not
found.

3. Detailed route of top-g3 (top-r2)
====================================

Run top-r2 routed top-g3 in detail, with up to 64 rounds:

.. code-block:: text

   round          1       2     3    4    5    6   ...  12   ...  later
   markers   16,434   1,657   916  127   99   46  ...  29   ...  22 to 25

The first two rounds took 26 and 30 minutes, the next two 4.5 and 2, and
the later ones one to three minutes each with no gain past the twelfth.
The run was stopped after about 25 rounds, without a database, since its
global route had the clock and hold of section 2. The detailed route stage
now stops after 30 rounds.

4. Hold ECO on a routed database (top-e1)
=========================================

Run top-e1 tried a hold repair on top-r1's routed database (commit
626f3be, the earlier tree) by delay cells: each endpoint below 10 ps of
hold slack at SS or FF got an HB cell in front of its pin, chosen by its
need and by its setup room, and placed at the pin, with no routing in
between. Extracted, the database read -121.6 ps of setup at SS, -63.3 ps
of hold at FF, and 725.1 ps insertion with 182.2 ps skew at SS. Three
passes put 1,192 cells at 885 endpoints in about a minute. The nets of the
new cells then lost their wires and were routed globally by an incremental
route opened in the same session, and in detail. The detailed route's
first round reported 326,451 markers at a tenth of its way, so the run was
stopped: the incremental global route of a session that did not route
globally itself does not give a detailed route it can finish. A first try
of the same run ended during the detailed route's guide setup with no
message, its output not kept. The post-route hold ECO therefore stays open,
and hold is repaired at the global route stage instead (section 5).

5. Global route with hold cells and a second full route (top-g4, top-g5)
========================================================================

The global route stage now puts delay cells in front of the endpoints
below 10 ps of hold slack, from the timing on global-route estimates, by
the same procedure as top-e1 (``flow/hoya_sct/hold_cells.tcl``), legalizes
the repaired and new cells, and routes the whole design again from the
start (commit 2ff9392). Run top-g4 inserted the cells on global-route estimates, which
routed the changed nets again after each cell; its first pass had not
ended after ten minutes and it was stopped. Run top-g5 switches the
estimates of the changed nets to placement for the insertion.

In top-g5, two passes put 405 cells at 408 endpoints; 8 endpoints on the
neighbour finder's FIFO head register (hold -0.9 to -3.0 ps at FF) had no
setup room for the smallest cell and were left. The second route had no
overflow.

=========================== ================== ==================
Figure                      before repair      end of stage
=========================== ================== ==================
Setup, SS                   -105.5 ps          -66.1 ps
Setup TNS, SS               -7,078.5 ps        -629.8 ps
Hold, FF                    -29.5 ps           -34.7 ps
Hold TNS, FF                -3,834.1 ps        -3,202.1 ps
Hold, SS                    -9.3 ps            -17.2 ps
Tile clock pins, SS         450.1 to 465.0 ps  456.8 to 506.1 ps
Top flip-flops, SS          551.1 to 651.6 ps  555.0 to 654.9 ps
Insertion and skew, SS      651.6, 100.5 ps    682.8, 127.8 ps
Insertion and skew, FF      437.0, 101.5 ps    471.2, 132.7 ps
=========================== ================== ==================

The top's own flip-flops kept their spread, but the tile clock pins did
not: on placement estimates the same 16 pins read 403.4 to 404.7 ps both
on top-c6 and on top-g5's database, so the tree's cells and the sinks are
where they were, and the 49 ps between tile pins come from the global
routes of the H-tree's nets alone. Hold at FF reads -34.7 ps after the
cells. The cells were chosen on the first route's estimates, and the worst
hold path ends at ``tile[0].u_tile/feat_data[59]``, whose clock pin the
second route made one of the late ones (371.8 ps at FF, against 305.9 ps
for the earliest tile pin).

6. A first sign-off run of the top (top-s0)
===========================================

To try the top's sign-off configuration before the new route was ready,
top-r1's routed database (commit 626f3be, the earlier tree, no hold repair)
was taken through the final stage and the GDS target, and a whole
``signoff run`` was started on it with the files pointed at that build,
7 cores. It was stopped after 43 minutes, when the detailed route of run
top-r3 beside it needed the memory, so the timing, clocks, electrical,
routing, DRC, IR drop, parasitics, faults and record checks did not run.
The checks that had ended all passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  placement    4 of 4 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  crossings    2 of 2 items passed, 689 s
   PASS  rtl          6 of 6 items passed, 997 s
   PASS  grid         7 of 7 items passed, 1114 s
   PASS  lvs          7 of 7 items passed, 1457 s
   PASS  power        3 of 3 items passed, 2574 s

``make vt-mix`` on that final database and the routed tile read 11.67%
SLVT of 545,882 cells (VT MIX PASS), and 91.19% (VT MIX FAIL) with the
tile's logic swapped to SLVT by ``tests/cases/vt_swap_slvt.tcl``.

7. Detailed route, final database and sign-off of top-g5 (top-r3, top-f1, top-s1)
==================================================================================

Run top-r3 routed top-g5 in detail (commit 2ff9392, 30 rounds, about 85
minutes): 16,521 markers after the first round, as in top-r2, and 13 at
the end. Run top-f1 is the final stage and GDS of top-r3. Its own report
on the extracted parasitics:

.. code-block:: text

   setup SS: worst -228.8 ps, tns -8385.9 ps
   hold  FF: worst -96.6 ps, tns -30564.2 ps
   clock SS: tile     16 pins,  arrival min  456.0 max  543.6 ps, flops 568.2 to 720.3 ps
   clock SS: all flops, insertion 720.3 ps, skew 220.6 ps

The worst setup path runs from a tile's scan output to a ``scan_out``
port, and the worst hold path ends at a tile's feature input, whose clock
pin is one of the late ones. Once routed, the H-tree's 16 pins spread 88 ps.

Run tile-r4 is a new whole sign-off run of the tile at commit 1e99a2e:
``SIGNOFF PASS sct_tile: 28 passed``. Run top-s1 is the whole sign-off run
of top-f1 at the same commit, 14 cores, about 95 minutes, ending in
``SIGNOFF FAIL hoya_sct (not signed off): 23 passed; failed: routing, ir,
drc, lvs, slack, clocks, electrical``. Its figures are recorded in
``runs/signoff.csv``. It passed lock,
size, design, structure, bench, equiv, coverage, gatesim (24 of 24),
mutants, placement, rtl, grid, crossings, macros, power, parasitics,
corners, constrained, sdc, exceptions, levels, goals and faults (the reset
and Vt mix faults). It failed the following:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed: 1 short, VSS to net18778 to net19154
   FAIL  drc          3 of 4 items passed: rule M4.W.3, 2 markers at (301.52, 20.46), (301.86, 20.46)
   FAIL  ir           drop/VDD 4.6267 %, drop/VSS 6.6334 % (at most 2.2)
   FAIL  electrical   slew: 234 pins over at SS, worst 0.557 ns (at most 0.32)
   FAIL  slack        hold/func/FF -0.096641 ns, 702 of 20970 endpoints
                      hold/func/SS -0.052633 ns, 44 endpoints
                      setup/func/SS -0.037482 ns, 18 endpoints
                      output_setup/func/SS -0.20325 ns, tile[1].u_tile/scan_out[4] to scan_out[16]
   FAIL  clocks       port_skew/func/SS 0.090672 ns (at most 0.05); clock slew 119.92 ps at TT
   FAIL  routing      4 of 9 items passed: 11 shorts on M6, 3 Rect_Only on M5, 2 on M6

The project's own checks on top-f1:

.. code-block:: text

   make vt-mix                   SLVT share of the macro 11.67% of 544989 cells, limit 25%   VT MIX PASS
   make scan-sim LEVEL=hoya_sct  216 of 216 chains pass (341 to 394 flip-flops), 78006 SDFH   SCAN SHIFT PASS
   make check-floorplan LEVEL=hoya_sct                                                        CHECK FLOORPLAN PASS
   make flat-clock               insertion SS 725.9 ps, skew SS 226.2 ps;
                                 insertion FF 529.6 ps, skew FF 203.8 ps                      FLAT CLOCK FAIL

``make flat-timing`` on top-f1 and the routed tile:

.. code-block:: text

   FAIL  func   SS        -289.2   -19282.8     -52.6    -2500.6            0
   FAIL  func   FF        -133.8     -285.2    -111.7   -73782.4            0
   FAIL  shift  SS        6110.8        0.0     -52.6    -2500.6            0
   FAIL  shift  FF        6266.2        0.0    -111.7   -73782.2            0
   FLAT TIMING FAIL

(setup, setup TNS, hold and hold TNS in ps, unannotated drivers).

``make check-floorplan LEVEL=hoya_sct`` had failed twice on the top for
faults of the check itself: it read the routing layer from a setting that
only the tile's flow has, and counted the tiles and SRAMs as flip-flops
without scan. It now reads the top's detailed-route layers and skips
macros. On bad inputs it failed as it should: with the detailed route's
signal layers raised to M8 (``highest signal layer 'M8', target M7``), and
with one plain flip-flop added to the placed database (``1 plain
flip-flops``).
