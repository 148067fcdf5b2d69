.. ============================================================================
.. top_rel3.rst: release run rel-3 and the global route trials on its placement
.. ============================================================================

=====================================================================
Run rel-3: release run on the new tile model, and the channel trials
=====================================================================

Run rel-3 is ``make signoff`` on a clean clone of 0a9a932 with an empty
``build/`` folder and an empty HOME, on a newly set up build machine, with 8
flow threads on CPUs 0 to 6 and the side streams on CPUs 12 to 14 (``-j 3``).
It is the first top built on the tile model of 01292bb, which gives every
tile data input a 300 ps transition limit. It rebuilt and signed off the
tile, but the top's first global route ended with overflow and the stage
stopped, so no top was routed. Four trials on its databases, each in a
scratch folder with a copy of the flow, found the cause and judged the fix
at global route (sections 4 and 5).

1. Course of the run
====================

=============================== ======== ==========================================
Step                            Ended    Result
=============================== ======== ==========================================
Tile, synthesis to GDS          1 h 05   0 markers; detailed route 2,980 s
Tile views, top synthesis       1 h 07   33,734 cells in the top's synthesis
Top placement                   1 h 34   setup +14.8 ps at SS, hold +12.6 ps
Top clock tree                  1 h 42   setup +7.5 ps, hold +3.4 ps SS, -2.6 ps FF
Top global route                3 h 12   stopped: 366 gcells over after 60 rounds
Tile sign-off and checks        beside   SIGNOFF PASS, see section 2
=============================== ======== ==========================================

The first global route ran its 30 rounds of rip-up without clearing the
overflow. The router then took the non-default rule off the array region's
hop net (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_clk_array_hop``), ran 30 rounds more and stopped the stage with
GRT-0116:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2550486        417902           16.39%             1 /  0 / 10
   M4             2463692        317128           12.87%             2 /  0 / 13
   M6             2077038        200300            9.64%             2 /  1 / 230
   M7             3660725        410568           11.22%             1 /  2 / 113
   Total         16507790       2323818           14.08%             6 /  3 / 366

The top's later steps (sign-off, views, scan simulation, SLVT share, flat
inputs, flat clock and flat timing) found no routed database and failed;
the top's floorplan check passed (24 top chains, longest 366 flip-flops).

2. Tile
=======

The tile rebuilt to the same figures as in rel-2 (setup +152.7 ps at SS,
stage spread 51.8 ps) and signed off:

.. code-block:: text

   SIGNOFF PASS sct_tile: 28 passed; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels

check-floorplan, scan-sim, reset-sim and stage-balance of the tile passed.

3. Where the route overflows
============================

The congestion report of rel-3 lists 241 gcells, all at the two ends of the
channel between tile rows 1 and 2 over tile column 0: along the west edge
of the array (x 160 to 170 um) and along the vertical channel east of
column 0 (x 240 to 250 um), from y 180 to 240 um, as in top-t2, top-t4 and
top-t5. A count of the standard cells by area in rel-3's clock tree
database shows why (placement sites, without tap cells):

=============================================== ========= =========
Area                                            rel-3     trial C
=============================================== ========= =========
Channel between rows 0 and 1, over column 0     702       797
Channel between rows 1 and 2, over column 0     2,745     1,089
Channel between rows 2 and 3, over column 0     151       430
West mouth of the channel between rows 1 and 2  273       669
(x 150 to 165 um)
=============================================== ========= =========

In rel-3, the channel between rows 1 and 2 over column 0 held 517
flip-flops of the weight distribution's three 512-bit stages, 169 of its
row registers, 163 of its port register, 622 hold buffers of the clock tree
stage and 744 cells without a unit's name, where the specification's
floorplan puts the distribution registers in the band west of the array
and gives each tile row its own lane. The weight distribution's row
registers of all four rows stood in that channel or at its west mouth (60,
66, 101 and 51 of them for rows 0 to 3), and the feature broadcast's row
registers of rows 0 to 2 beside the array's west edge at rows 1 and 2, so
that the channel carried the buses of four rows.

4. Trials
=========

Each trial ran the top's stages from a copy of rel-3's databases, in a
scratch folder, at 8 threads.

================ ================================================ =========================================
Trial            Change                                           Global route
================ ================================================ =========================================
A                M6 reserve 0.15 to 0 (rel-3's clock tree)        130 gcells over after 30 rounds
                                                                  (M6 23, M7 105)
B                A, and the delay cells for hold placed after     the same first route as A, same overflow
                 the last slew repair, one pass an incremental
                 window, margin 40 ps
C                the weight stages in a region in the band        510 gcells over after 60 rounds
                                                                  (M6 250, M7 236); after the first 30
                                                                  the router took the rule off
                                                                  ``clknet_clk_tiles_south``
                 (placement redone from the scan database)
C2               C with A and B                                   257 gcells over after 30 rounds
                                                                  (M6 28, M7 224), now at both ends of
                                                                  the channel between rows 0 and 1
D                C2, and each row's registers in its own lane     round 25 of 30 of the first route
                                                                  after 78 minutes, not ended when
                                                                  this record was written
================ ================================================ =========================================

Trial C moved the stages out of the array but packed them against the
band's east edge, at the channel's west mouth, and the weight row
registers then gathered in the channel between rows 0 and 1 (51 of row 0
and 75 of row 1), where trial C2 overflowed. Trial D keeps each row's
registers in its own lane. At its clock tree, on placement estimates at SS:

.. code-block:: text

                                    rel-3          trial D
   top flip-flops, SS               402.1 to 564.8 508.6 to 558.7 ps
   top flip-flop spread, SS         162.7 ps       50.1 ps
   all flip-flops, SS               564.6 ps, 161.1 ps skew   561.7 ps, 65.3 ps skew
   tile clock pins, SS              384.7 to 385.2 384.5 to 385.1 ps
   setup after repair, SS           +7.5 ps        -106.5 ps (2 endpoints)
   hold after repair, SS / FF       +3.4 / -2.6 ps +10.7 / +6.6 ps
   standard-cell area at placement  6,272.1 um2    7,408.2 um2

Trial D's setup miss is one top chain whose last flip-flop, in column 3's
drain collector, drives ``scan_out[215]`` on the north edge over about
600 um: the chains are stitched by location after the first placement,
and the lane regions moved that placement. The flow changes of trial D
are kept, outside the flow, in ``top_rel3_trial_d.patch``.

5. Open
=======

* No top was routed on the new tile model, so the tile-input slew, the
  hold drift from global to detailed route and every routed figure of the
  top are not measured on it. The release figures of the top remain those
  of top-t6 (record top_t6.rst).
* The top's first global route has no margin: it overflowed in rel-3 and
  in trials A, B, C and C2, and trial D had not converged in its first
  25 rounds. Where the overflow was, the channels between the tile rows
  carried more than one row's bus; the lane regions of trial D are the fix
  under test.
* When the rip-up rounds run out, the router takes the non-default rule
  off a clock net (``clknet_clk_array_hop`` in rel-3,
  ``clknet_clk_tiles_south`` in trial C). The top's clock tree needs its
  wide rule kept, so such a route is not usable even if it ends without
  overflow.
* The top chains must be stitched again after the lane regions, so that no
  chain ends far from its scan port (trial D, ``scan_out[215]``).
