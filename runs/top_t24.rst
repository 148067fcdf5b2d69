.. ============================================================================
.. top_t24.rst: the top with the drain and finder changes, routed and signed off
.. ============================================================================

===============================================================================
Runs top-t23 to top-t25: the top with the new RTL, routed and signed off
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
top-t25     30e4e2b;       top-t24's floorplan with the pins placed before
            f0a9109        the port buffers, from global placement through
                           the global route stage at 30e4e2b; detailed
                           route, final stage, sign-off and the project's
                           checks at f0a9109, whose flow files are the same
=========== ============== ==================================================

All three are development builds on one build machine, at 8 threads on
CPUs 0 to 7, on the tile of run tile-r4. Top-t25's detailed route ran in a
later session from the database of its global route stage.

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

The detailed route stage was started on this database twice. The first
start, at 8 threads, routed the tree alone, kept every other net's guides
and was stopped in its third round to land the work of that session
(round 0: 15,580 markers in 23 min 38 s, top-t19: 16,212 in 48 min; round
1: 1,861). In a later session on the same machine and build, the stage
ran again from the same global route database at f0a9109, whose flow
files equal 30e4e2b's (its later commits touch records and the README).

6. Detailed route
=================

The stage ran its 30 rounds in 1 h 16 min at 8 threads on CPUs 0 to 7,
with 30.2 GB at its peak (top-t19: 2 h 41 min). Its rounds repeat the
first start's figures exactly:

.. code-block:: text

   detail_route: 15 trunk and tile tree nets routed alone, 499824 other guides kept
   markers by round: 15580, 1861, 1085, 65, 27, 26, 25, 25, 19, ... 14
   Total wire length = 1212667 um, 512017 vias
   detail_route: 14 router markers
   detail_route: 0 antenna nets

The 14 markers are of two kinds:

* 8 at the tiles' west edges, where a net enters the tile's M6
  obstruction, as in top-t19: shorts of ``tile_drain_data[557]`` with
  tile 7 (M6), of ``net53`` with tile 14 and with ``tile_in_14_490`` (M4,
  M5, M6; four markers), of ``tile_in_10_308`` with tile 10 (M6), and a
  spacing and an end-of-line marker of ``tile_in_2_382`` at tile 2 (M6);
* 6 ``Rect Only`` markers on M6 on two wide clock nets,
  ``clknet_clk_strip_hop`` (near 300.2, 113.4 um) and
  ``clknet_clk_trunk_3`` (near 301.2, 211.1 um).

7. Final stage
==============

The final stage (fill, names, views, extraction and the flow's own
timing) took 10 minutes and the GDS and picture 3 more. On its own
extraction, with both corners in one session:

.. code-block:: text

   setup SS: worst -61.6 ps, tns -341.5 ps   (scan_in[36] to tile[3] scan_in[0])
   setup FF: worst 139.8 ps, tns 0.0 ps
   hold  SS: worst -31.5 ps, tns -1477.1 ps
   hold  FF: worst -26.9 ps, tns -1595.9 ps  (wgt_data[6] to u_weight_dist.data_q[6])
   clock SS: top    8808 flops, arrival min  476.5 max  545.5 mean  511.7 ps, skew  69.0 ps
   clock SS: tile     16 pins,  arrival min  348.3 max  367.5 ps, flops 460.2 to 544.2 ps
   clock SS: sram      8 pins,  arrival min  472.1 max  516.7 ps
   clock SS: all flops, insertion 545.5 ps, skew 85.3 ps
   clock FF: all flops, insertion 373.7 ps, skew 79.7 ps

Routing the tree alone ahead of the other nets removed top-t19's detour:
the 16 tile clock pins lie within 19.2 ps of each other (top-t19: 415.0
to 551.1 ps), and the whole macro's insertion and skew at SS, on this
report, are 545.5 ps and 85.3 ps (top-t19: 727.8 ps and 253.6 ps).

8. Sign-off
===========

``signoff run signoff/hoya_sct.toml -j 10 --record`` on CPUs 0 to 9, with
the tile of tile-r4 and the power sources of the committed configuration
(``make power-sources`` writes the same file from the floorplan). It took
1 h 27 min (top-t19: about 2 h 15 min at ``-j 8``):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: net53 to tile_in_14_490_net
   PASS  size, design, structure, equiv, bench, coverage, gatesim, rtl, mutants,
         placement, crossings, power, parasitics, corners, grid, constrained,
         exceptions, sdc, macros, levels, goals, faults, lock
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hoya_sct (not signed off): 23 passed; failed: lvs; open: routing, ir, drc, slack, clocks, electrical

The open items, with the run's figures:

================ ==========================================================
Check            Figures of top-t25
================ ==========================================================
slack            setup -69.1 ps at SS in func mode on 21 of 20,949
                 endpoints, all scan inputs into the scan ports of tiles 1
                 and 3; hold -21.9 ps at SS (59 endpoints), -18.2 ps at TT
                 (47) and -21.3 ps at FF (164), in both modes, all
                 ``wgt_data`` inputs into the weight distribution's port
                 registers; setup at TT +58.9 ps and at FF +135.7 ps
clocks           clock slew 106.1 ps at TT at 4 of 8,808 clock pins
                 (``u_drain.g_column[3].row_q[1]``); port register skew
                 35.1, 28.8 and 26.4 ps at SS, TT and FF, within 50
electrical       69 pins over the 320 ps slew limit at SS (worst 466.3 ps
                 at ``place24018/A``), 38 at TT, 22 at FF
ir               3.22% on VDD (22.5 mV at
                 ``u_weight_dist.g_stage[2].stage_q[237]``, 149.8, 202.2 um)
                 and 3.03% on VSS (21.2 mV, 168.4, 214.4 um), against 2.2%
drc              13 markers on M6 in the 435 of 2,173 windows that the deck
                 ran on: 2 bends at 300.2, 113.4 um (the router's Rect_Only
                 markers on ``clknet_clk_strip_hop``) and 11 wrong-way
                 widths of an even multiple of the minimum
routing          the 14 router markers of section 6
================ ==========================================================

The top's worst setup path is a scan input in functional mode. Its budget
of 400 ps counts from the reference register
``u_weight_dist.data_q[87]`` at 552.4 ps, while the tile's clock pin, at
which the tile model's check on ``scan_in`` is taken, is at 334.8 ps; the
pin's input buffer and three placement buffers with their wires take
395.4 ps to tile 3 (the flow's global route stage read +12.2 ps of setup
on the route's estimates).

The hold misses all end at the weight distribution's port registers. The
worst, ``wgt_data[6]`` to ``u_weight_dist.data_q[6]``, counts its budget
from the reference register ``u_weight_dist.data_q[246]`` at its early
arrival, 299.6 ps at FF, while ``data_q[6]`` captures at its late arrival,
359.5 ps. The two registers hang on the same clock gate
(``u_weight_dist.u_port_gate.u_icg_region_1``) and part at its buffer's
leaves; the early and late arrivals of the shared path differ by the
derates, which no reconvergence credit removes for an input delay. The
flow's hold windows at global route had met these paths on the route's
estimates (+0.2 ps at FF).

Against the record of run rel-1, the run moved the top's figures as the
RTL and layout changes do: synthesized cells 33,226 to 33,908, cell area
7,173.0 to 7,460.0 um2, setup -162.7 to -69.1 ps, hold -77.5 to -21.9 ps,
power 314.8 to 313.8 mW, wire 1,223,120 to 1,212,668 um. ``--record``
wrote them to ``runs/signoff.csv``, with the top's aspect, which had no
recorded figure.

9. The project's own checks
===========================

Run from the same build beside the sign-off, on CPUs 10 to 14:

.. code-block:: text

   make LEVEL=hoya_sct check-floorplan   CHECK FLOORPLAN PASS (floorplan and placed; longest chain 368)
   make LEVEL=hoya_sct scan-sim          SCAN SHIFT PASS (216 chains, 78,040 flip-flops)
   make vt-mix                           VT MIX PASS (11.80% of 548,428 cells)
   make flat-inputs                      both levels' parasitics exported (signoff --only parasitics)
   make flat-clock                       FLAT CLOCK PASS
   make flat-timing                      FLAT TIMING FAIL
   make macro-views MACRO_RUN=top-t25    views written
   make check-macro-views                CHECK MACRO VIEWS PASS

``make macro-views`` and ``make check-macro-views`` read the parasitics of
the flat inputs' run (``MACRO_PARASITICS`` set to its folder), which is
the sign-off's extraction run on its own; the views' manifest names commit
f709c45 with a dirty tree, whose only change was the routed picture in
``runs/``.

The flat clock check over all 78,040 flip-flops:

.. code-block:: text

   insertion SS     551.1 ps, limit 600 ps     skew SS   74.6 ps, limit 100 ps
   insertion FF     375.1 ps, limit 600 ps     skew FF   81.2 ps, limit 100 ps
   split SS         pin to 16 block clock pins 350.5 to 369.8 ps, inside a block 178.5 to 181.8 ps
   split SS         8808 flip-flops of the top's own 476.5 to 545.5 ps
   SRAM SS          clock pins 472.1 to 516.7 ps, not judged

Flat timing, with the budgets counted from the top's registers as in
sign-off:

.. code-block:: text

   func SS  setup top to top    -24.2   u_broadcast.lane_1_q[0] to u_broadcast.feat_q[11]
   func SS  setup top to block  -49.1   scan_in[36] to tile[3] (9 endpoints)
   func FF  hold  top to top    -21.1   wgt_data[6] to u_weight_dist.data_q[6] (163 endpoints)
   func FF  hold  top to block  -11.4   scan_in[146] to tile[12] (5 endpoints)
   func FF  hold  inside block   +1.5   tile[9] slot_write_q[3] to u_drain.drain_buf[265]

The macro views' check: the LEF equals the database (outline 523.908 x
402.840 um, 1,215 pins); each model's setup and hold equal the routed
top's at every corner, and its late clock-to-output lies within 1.8 ps
(``drain_data[19]`` at SS; top-t6's views were 5.9 to 7.8 ps apart); and
each of the six stand-alone SDCs gives the same worst setup and hold
slack of the inputs and outputs as the project's SDC read as the sign-off
reads it, to 0.000 ps, with ``clk`` propagated (for example func SS:
inputs setup -69.09 ps at ``scan_in[36]`` and hold -21.93 ps at
``wgt_data[6]``, the sign-off's own figures).

10. Marker stage (top-t26)
==========================

Commit 490ee4a put a stage between the detailed route and the final
stage: the nets named in the route's marker report lose their wires and
are routed again on their own guides, with every other wire kept. Run
top-t26 ran it on top-t25's routed database (8 threads, CPUs 0 to 7):

.. code-block:: text

   markers: 7 nets routed again
   markers by round: 26, 21, 20, 17, 13, 13, 13, ... 10
   markers: 10 router markers

The router's first round went through the whole die in about 20 minutes
with no marker outside the seven nets' regions, and the stage took
45 minutes. It cleared the Rect_Only markers of ``clknet_clk_strip_hop``,
but left shorts at the west edges of tiles 2, 7, 10 and 14 (at tile 2 in
place of the spacing and end-of-line markers), each again where the net
enters the tile's M6 obstruction; ``net53`` now shorts with ``tile_in_14_493`` on M4, 0.6 um
north of its old place, and the three Rect_Only markers of
``clknet_clk_trunk_3`` stay. Routing the same nets again on the same
guides does not move them off the tile's edge, so the stage does not
reach the cause. The marked nets end at tile input pins on M4, 0.2 um
deep at the tile's west edge (``feat_data[40]`` of tile 14 at y =
377.28 um, ``feat_data[50]`` of tile 10, ``feat_data[1]`` of tile 2), or
run past them: ``net53`` goes from the port buffer ``input54`` (347.98,
393.66 um) to ``place24753`` (347.71, 305.37 um), along the west edge of
tile column 2, and its M4 wire runs 0.42 um into tile 14 on the track of
``feat_data[40]``. Its final stage read setup -56.9 ps at SS and hold
-26.9 ps at FF, with the tile clock pins at 347.9 to 368.2 ps.

The stage was taken out of the chain again and stands beside it as
``make hoya_sct-markers``; the final stage reads the detailed route, as
for top-t25. Top-t26 was not signed off.

11. Open
========

* The router markers at the tiles' west edges, one of which shorts two
  nets (LVS), need a change where nets reach the tile's edge; routing
  their nets again on the same guides (top-t26) left them.
* The hold and setup misses need an ECO on the routed database; the hold
  ECO stage reroutes every signal net and has not run on this top. A
  scratch probe of it on top-t25's route (not committed) read the same
  timing as the final stage and put 370 delay cells in front of the
  endpoints below 5 ps of hold, in three passes. With every other wire
  kept and only the nets without a wire routed after the incremental
  global route, the router's first round counted 663,808 violations at
  30% of the die (a full route: 2,392), and the probe was stopped. Its
  parasitics also missed pins of nets named like instances
  (``tile_in_7_13``), which the final stage renames and the ECO stage
  does not.
* Clock slew at four drain registers at TT, 69 slew pins at SS and the
  static drop of 3.22% are not traced further in this record.
