.. ============================================================================
.. top_t24.rst: the top with the drain and finder changes, to global route
.. ============================================================================

===============================================================================
Runs top-t23 to top-t25: the top with the new RTL, to global route
===============================================================================

=========== ============== ==================================================
Run         Commit         What
=========== ============== ==================================================
top-t23     de7b04e        the top from synthesis through the clock tree, on
                           tile-r4's tile, with the drain flags mended and
                           the finder's first mend (fresh pointers from slot
                           0's address); stopped in its first global route
                           when that mend was replaced
top-t24     0a2fb0f        the same with the finder's binary search, from
                           synthesis through the global route stage
top-t25     30e4e2b        top-t24's floorplan with the pins placed before
                           the port buffers, from global placement through
                           the global route stage
=========== ============== ==================================================

Both are development builds on a new build machine, at 8 threads on CPUs 0
to 7. The flow files of 0a2fb0f equal those of the landing commit, whose
later changes touch the macro views, the tile's balance stage and
documents. No top with these changes reached the detailed route: the
global route stage ends about 2 h 10 min after the clock tree, and the
detailed route (2 h 41 min in top-t19) would not have ended inside the
session's working window.

1. Synthesis and placement
==========================

The top's own logic grew with the RTL changes:

=========== ================= =========== =========== ==========
Run         Cells (with the   Setup at    Hold at     Buffers
            24 macros)        placement   placement
=========== ================= =========== =========== ==========
top-t23     34,150            +15.9 ps    +24.1 ps    9,307
top-t24     33,932            +14.9 ps    +20.1 ps    9,353
=========== ================= =========== =========== ==========

The sign-off's size check passes on top-t24's netlist (``signoff run
--only size``: 33,908 standard cells against 34,000), 92 cells inside the
limit. The recorded figure is 33,226 (rel-1), so the record check of the
next top sign-off will fail by 2.05% until the record is renewed. Top-t24's
placement passes the early sign-off (``--early`` on
``3_4_detail_place.odb``: placement, exceptions, constrained and sdc).

2. Clock tree
=============

.. code-block:: text

   top-t23 (de7b04e)
   setup SS: worst -0.5 ps, tns -0.5 ps
   hold  SS: worst 6.4 ps
   hold  FF: worst 5.7 ps
   clock SS: top    8794 flops, arrival min  489.3 max  554.2 mean  529.5 ps, skew  64.9 ps
   clock SS: tile     16 pins,  arrival min  383.0 max  383.2 ps, flops 494.8 to 559.9 ps

   top-t24 (0a2fb0f)
   setup SS: worst -3.7 ps, tns -3.7 ps      (scan_in[196] to u_finder.u_engine_b.even_q[19])
   hold  SS: worst -22.7 ps, tns -22.7 ps
   hold  FF: worst -12.6 ps, tns -688.8 ps   (u_ingest.write_low_q[37] to port_data_q[37]/SI)
   clock SS: top    8808 flops, arrival min  501.6 max  562.8 mean  529.5 ps, skew  61.2 ps
   clock SS: tile     16 pins,  arrival min  383.0 max  383.3 ps, flops 494.9 to 559.9 ps

The hold misses of top-t24 are on scan paths of the ingest unit, which the
global route stage's hold windows repair.

3. Global route stage of top-t24
================================

The first route ended without overflow in 42 minutes (top-t19: 74):

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1389688 um
   [INFO GRT-0303] Global routing runtime = 00:42:22
   global_route: first route: 0 gcells over, by at most 0
   setup SS: worst -507.7 ps, tns -8212.7 ps      (before the repair; u_broadcast.feat_q[17] to g_row[2].row_q[17])
   clock SS: tile     16 pins,  arrival min  407.9 max  491.9 ps, flops 519.8 to 668.6 ps
   clock SS: all flops, insertion 668.6 ps, skew 168.9 ps

Every later route of the stage also ended without a gcell over: after the
repair, after the slew repair and after each of the three hold windows,
which inserted 357, 12 and 0 delay cells (369 in all; top-t19: 678). The
stage ended 1 h 33 min after the clock tree (top-t19: 2 h 11 min). Its
timing on the route's estimates at the end:

.. code-block:: text

   setup SS: worst -213.6 ps, tns -241.8 ps      (scan_in[192] to u_ingest.port_data_q[113]/SI)
   setup FF: worst -52.7 ps, tns -52.7 ps
   hold  SS: worst 0.9 ps, tns 0.0 ps
   hold  FF: worst 0.0 ps, tns 0.0 ps
   clock SS: top    8808 flops, arrival min  499.7 max  592.0 mean  535.9 ps, skew  92.2 ps
   clock SS: tile     16 pins,  arrival min  407.9 max  480.9 ps, flops 519.8 to 657.6 ps
   clock SS: all flops, insertion 657.6 ps, skew 157.8 ps

Hold is met at both corners. The tile pins spread over 73 ps on the
route's estimates, as in top-t19 (420.8 to 486.9 ps), whose detailed route
then clocked tiles 0 and 4 behind a detoured branch; the detailed route
stage now routes the tree alone first (8fa0cac), which no run has yet
measured.

4. Scan input to the west band
==============================

The setup miss is a scan input of the top's first own chain in functional
mode. Its path runs through eight buffers from the north-east corner of the
die to the ingest unit at the west edge of the band:

.. code-block:: text

   scan_in[192] pin at 523.1 402.8 um           input130 at 521.7 399.1 um
   place26935 at 409.0 398.8 um                 place26931 at 48.4 206.3 um
   1637.5 arrival against 1423.9 required (launch reference 568.9 ps, capture clock 471.3 ps)

The global placement stitches the top's 24 chains by slices from west to
east, so that chain 192 starts in the westmost slice, and places the pins
afterwards. All 24 of the top's chain inputs (``scan_in[192]`` to
``scan_in[215]``) came to lie at x = 521 to 523 um on the north edge, and
their outputs at 260 to 273 um. On the clock tree's placement estimates the
path met its budget (the stage's worst setup path was -3.7 ps, on
``scan_in[196]``); with the global route's layers it misses by 213.6 ps.
The pins sat at the corner from the floorplan on, when the top's chains
were not yet stitched and their ports drove nothing:

.. code-block:: text

   2_2_pdn:          scan_in[192] at 523,403   scan_in[200] at 522,403   scan_in[215] at 521,403
   3_2_global_place: scan_in[192] at 523,403   scan_in[200] at 522,403   scan_in[215] at 521,403

The global placement stage placed the pins again after ``buffer_ports``,
which had already put each port buffer at its pin, so every pin stayed
with its buffer. The detailed route of top-t24 was not started, since
setup is not nearly met.

5. Pins before the port buffers (top-t25)
=========================================

Commit 30e4e2b places the pins right after the chains are stitched and
before ``buffer_ports``. In top-t25 the top's chain inputs lie over their
chains' heads, from x = 46 um (``scan_in[192]``, head slice 38.9 to
46.4 um) to 176 um (``scan_in[215]``):

========================== =============== ===============
Figure                     top-t24         top-t25
========================== =============== ===============
``scan_in[192]`` x         523 um          46 um
Setup at placement         +14.9 ps        +22.4 ps
Hold at placement          +20.1 ps        +7.8 ps
Setup after the clock tree -3.7 ps         -7.6 ps
Hold SS after the tree     -22.7 ps        +10.4 ps
Hold FF after the tree     -12.6 ps        +3.3 ps
Top flip-flops, SS         501.6 to 562.8  514.5 to 568.9
Tile pins, SS              383.0 to 383.3  382.1 to 382.5
========================== =============== ===============

The worst setup path after the clock tree of top-t25 runs from
``u_broadcast.row_valid[0]`` into tile 15.

Top-t25's global route stage ended 36 minutes after its clock tree
(top-t24: 1 h 33 min), its first route in 11 minutes with 1,308,672 um of
wire (top-t24: 42 minutes, 1,389,688 um). None of its six routes left a
gcell over, and its hold windows inserted 58 delay cells (top-t24: 369).
Its timing on the route's estimates at the end:

.. code-block:: text

   setup SS: worst 12.2 ps, tns 0.0 ps       (u_drain.write_wrap_q to the clock gate of u_finder.u_fifo_a entry 1)
   setup FF: worst 190.4 ps, tns 0.0 ps
   hold  SS: worst 0.3 ps, tns 0.0 ps
   hold  FF: worst 0.2 ps, tns 0.0 ps        (wgt_data[6] to u_weight_dist.data_q[6])
   clock SS: top    8808 flops, arrival min  500.2 max  584.8 mean  543.1 ps, skew  84.5 ps
   clock SS: tile     16 pins,  arrival min  406.4 max  425.1 ps, flops 518.3 to 601.7 ps
   clock SS: all flops, insertion 601.7 ps, skew 101.5 ps

Setup and hold are met at both corners and the tile pins lie within
18.7 ps of each other on the route's estimates.

The detailed route stage was started on this database (8 threads). Its
first step routed the tree alone and kept every other net's guides, and
its first two rounds ran about twice as fast as top-t19's, with fewer
markers:

.. code-block:: text

   detail_route: 15 trunk and tile tree nets routed alone, 499824 other guides kept
   round 0: 15580 markers, 23 min 38 s       (top-t19: 16,212, 48 min)
   round 1:  1861 markers, 24 min 13 s

The run was stopped in its third round, 51 minutes in, to land the work
inside the session's working window; no routed database was written.

6. Not run
==========

No detailed route ended, and the final stage, extraction, sign-off and
the flat checks of the top were not run with these changes. The routed figures of the README
and ``signoff/pending`` remain those of top-t19 and top-t6.
