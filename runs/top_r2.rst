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
