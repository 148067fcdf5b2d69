.. ============================================================================
.. top_rel4.rst: release run rel-4, both levels from the sources
.. ============================================================================

=========================================================
Run rel-4: release run of both levels from the sources
=========================================================

Run rel-4 is ``make signoff SIGNOFF_JOBS=10`` in the project's checkout,
with an empty ``build/`` folder on a newly set up build machine: the tile
from commit babc1d2, the top's flow from ad32058, whose only change of a
build input is the top's stamp list (the floorplan and global placement
stages also read ``pins.tcl``). The flow ran at 8 threads (the top pinned
to CPUs 0 to 7), the tile's sign-off and checks beside it on CPUs 8 to 13
at ``-j 6``, and the top's sign-off at ``-j 10`` unpinned. It is the first
release run that builds the top with every RTL change since the freeze
and the flow changes of runs top-t25 to top-t27 (records
``runs/top_t24.rst`` and ``runs/top_t27.rst``).

1. Course of the run
====================

The run started at 00:57 on the build machine's clock:

=============================== ======== ==========================================
Step                            Ended    Result
=============================== ======== ==========================================
Tile, synthesis to GDS          0 h 45   detailed route 33 minutes; section 2
Tile views, top synthesis       0 h 47   34,269 cells with the 24 macros
Top floorplan to placement      1 h 06   8,822 flip-flops
Top clock tree                  1 h 12   setup +12.1 ps at SS, hold -2.0 ps at FF
Top global route stage          2 h 13   no overflow; 951 delay cells; section 3
Tile sign-off and checks        beside   SIGNOFF PASS, every check passes
Top detailed route              3 h 56   59 router markers; section 4
Top final stage and GDS         3 h 59   section 5
Top's own checks and views      beside   section 6
Top sign-off                    5 h 43   SIGNOFF FAIL; section 7
=============================== ======== ==========================================

2. Tile
=======

The tile rebuilt with its stage-balance stage as now committed and signed
off:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       22 of 22 items passed
   figures: bench_cycles_per_pair=8 bench_block_cycles_per_pair=8.4482 bench_cycles=98789
            bench_sparse_cycles_per_pair=53.76 synth_cells=25700 cell_area_um2=4343.6
            wire_length_um=1.3039e+05 power_mw=14.449 setup_slack_ns=0.15086 hold_slack_ns=0.005179
   SIGNOFF PASS sct_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The tile's own checks all passed: ``make check-floorplan LEVEL=sct_tile``
(longest chain 394 flip-flops), ``make scan-sim LEVEL=sct_tile`` (12
chains), ``make reset-sim`` and ``make stage-balance``:

.. code-block:: text

   stage        flops  worst (ps)  endpoint
   multiply 1     768       309.3  g_dot[0].u_dot.half_high_q[1][34]$_DFF_P_/D
   multiply 2     272       328.9  g_dot[3].u_dot.pair_q[0][15]$_DFF_P_/D
   sum tree 1     144       328.6  g_dot[3].u_dot.quad_q[0][34]$_DFF_P_/D
   sum tree 2      76       358.8  g_dot[3].u_dot.sum[17]$_DFF_P_/D
   accumulate    1024       314.7  u_accumulate.acc[607]$_DFF_P_/D
   spread 49.5 ps, limit 60 ps; setup slack of the whole tile 150.9 ps
   STAGE BALANCE PASS

Against tile-r4 (setup +152.8 ps, hold at FF +5.1 ps, spread 51.9 ps), the
rebuilt tile reads setup +150.9 ps and hold +5.2 ps in sign-off, with the
same 25,700 synthesized cells and the same clock (178.0 ps mean insertion
and 52.2 ps skew at SS on the flow's extraction). The top of this run is
built on this tile.

3. Top: clock tree and global route stage
=========================================

Synthesis gave the same 34,269 cells as top-t27a. On the rebuilt tile's
views the clock tree stage placed 694 trim buffers and 15 root stages
(top-t27a: 762 and 12) to a register target of 527.2 ps, and ended on the
placement's estimate at 558.8 ps of insertion and 64.8 ps of skew at SS,
setup +12.1 ps at SS and hold -2.0 ps at FF.

The global route stage's first route left no gcell over, with 1,315,720 um
of wire, but read the top's clock far later than the tree stage had:

.. code-block:: text

   setup SS: worst -169.5 ps, tns -19213.7 ps   (u_sequencer.issue_slot[2] to the clock gate of u_finder.u_fifo_b.g_entry[1])
   hold  SS: worst -119.1 ps, tns -12464.3 ps
   hold  FF: worst -149.4 ps, tns -28553.5 ps   (u_broadcast.feat_q[19] to g_row[0].row_q[19])
   clock SS: top    8822 flops, arrival min  508.8 max  704.1 mean  541.6 ps, skew 195.3 ps
   clock SS: tile     16 pins,  arrival min  406.7 max  420.5 ps, flops 518.8 to 597.2 ps
   clock SS: all flops, insertion 704.1 ps, skew 195.3 ps

Top-t27 read at the same point 508.1 to 593.5 ps at the top's flip-flops
(skew 85.4 ps) and hold -40.9 ps at FF. The worst hold path's capture
register, in the feature broadcast's row 0, is clocked at 519.7 ps at FF
against 292.4 ps at its launching register, where the tree stage's
estimate gave at most 360.3 ps for any of the top's flip-flops at FF. The
hold windows then put in 456, 280, 193 and 22 delay cells (951; top-t27:
464), and the stage ended after 61 minutes (top-t27: 37) at:

.. code-block:: text

   setup SS: worst -37.1 ps, tns -335.7 ps      (the same clock gate path)
   hold  SS: worst 6.3 ps, tns 0.0 ps
   hold  FF: worst 0.1 ps, tns 0.0 ps           (scan_in[167] to tile[13])
   clock SS: top    8822 flops, arrival min  508.3 max  690.8 mean  541.1 ps, skew 182.5 ps
   clock SS: tile     16 pins,  arrival min  405.0 max  419.5 ps, flops 517.2 to 596.2 ps
   clock SS: all flops, insertion 690.8 ps, skew 182.5 ps

Section 5 traces the late branch on the routed database.

4. Top: detailed route
======================

The stage routed the trunk and tile tree alone (15 nets, 508,147 other
guides kept), put the 48 strips outside the tiles' west edges, and ran
its 30 rounds in 1 h 39 min at 8 threads, with 33.0 GB at its peak:

.. code-block:: text

   markers by round: 19518, 2588, 1265, 174, 142, 138, 138, 138, 134, 132, 132, 132,
                     127, 119, 113, 101, 90, 90, 81, 81, 80, 74, 73, 73, 73, 68,
                     63, 63, ... 59
   Total number of vias = 525786
   detail_route: 59 router markers
   detail_route: 0 antenna nets

Of the 59 markers, read from the router's report with the strips still in
place:

* 6 ``Rect Only`` on M6 on ``clknet_clk_strip_hop`` (300.2, 113.7 um) and
  ``clknet_clk_trunk_3`` (301.2, 211.3 um), as in top-t25 and top-t27;
* 34 between a net and a strip only (22 shorts, 8 spacing, 4 end of
  line), which lie outside the tile once the strips are removed;
* 19 between a net and a tile at seven places: ``net22154`` at tile 6
  (347.76, 134.2 um; M4, M5 and M6), ``tile_in_2_682`` and
  ``tile_in_2_622`` at tile 2 (347.9, 79.9 and 100.1 um; M5 and M6),
  ``feat_row_data[220]`` at tile 12 (162.86, 370.6 um), ``net33528`` at
  tile 3 (440.26, 42.5 um), and the tile clock net
  ``clknet_clk_tiles_south_west_1`` at the clock pins of tiles 1 and 5
  (255.3, 74.9 and 156.1 um: shorts on M6, spacing on M4 and M5, end of
  line on M4).

No marker lies between two nets. Against top-t27 (42 markers, 9 of them
net to tile at three places) the run has more markers at the tiles' edges
and, for the first time, on a tile clock pin.

5. Top: final stage and the late register branch
================================================

The final stage (fill, names, views, extraction and the flow's timing)
and the GDS took 3 minutes. On the flow's own extraction:

.. code-block:: text

   setup SS: worst -29.2 ps, tns -212.9 ps   (u_broadcast.row_bank[0] to tile[15] feat_bank)
   setup FF: worst 200.1 ps, tns 0.0 ps
   hold  SS: worst -24.2 ps, tns -446.0 ps
   hold  FF: worst -45.6 ps, tns -4134.8 ps  (scan_in[215] to u_broadcast.g_row[3].row_q[3])
   clock SS: top    8822 flops, arrival min  472.2 max  670.6 mean  504.8 ps, skew 198.4 ps
   clock SS: tile     16 pins,  arrival min  350.2 max  369.1 ps, flops 462.3 to 545.8 ps
   clock SS: sram      8 pins,  arrival min  478.3 max  532.8 ps
   clock SS: all flops, insertion 670.6 ps, skew 208.3 ps
   clock FF: top    8822 flops, arrival min  293.5 max  471.1 mean  320.6 ps, skew 177.6 ps
   clock FF: all flops, insertion 471.1 ps, skew 177.6 ps

The worst hold path captures at a register of the broadcast's row 3,
clocked at 447.2 ps at FF. A scratch STA session on the final database and
its parasitics (not committed) listed 294 of the top's 8,822 flip-flops
above 600 ps at SS, the latest ``u_weight_dist.g_row[2].row_q[27]`` at
670.6 ps, and traced its clock in a path report at SS, whose late
arrivals carry the constraints' derate:

.. code-block:: text

   clk_array/Y                           386.2 ps
   clkbuf_0_clknet_clk_array/Y     +25.3  411.5 ps   74.75 fF
   clkbuf_1_0_0_clknet_clk_array/Y +148.7 560.2 ps   36.14 fF
   clkpad_706/Y                    +41.2  601.4 ps
   u_weight_dist.g_row[2].u_gate   +27.8  629.1 ps
   row_clk buffers, clock pin      +90.8  719.9 ps

The array region's level-0 net ``clknet_0_clknet_clk_array`` carries
74.75 fF over a half perimeter of 309.8 um: besides its two level-1
buffers it feeds the leaf buffers of two SRAMs, ``u_coord_ram_a0``
(89.3, 292.0 um) and ``u_feat_ram3`` (45.6, 387.6 um). The clock tree
stage gives each SRAM a buffer beside its clock pin, fed from the input
net of the nearest ungated register tree buffer, and reported
``u_feat_ram3.u_ram/clk fed beside clkbuf_1_1_0_clknet_clk_array, 223.2 um
away`` and ``u_coord_ram_a0.u_ram/clk`` 98.1 um away. The wire to those
buffers hangs on the array tree's level-0 net, and the level-1 buffer
behind it, which clocks the weight distribution's and the broadcast's row
registers, takes 148.7 ps at SS (top-t27: 72.7 ps at FF on the same
buffer). The tree stage's estimate (wires at M5's resistance) had these
registers at most at 558.0 ps; the routed level-0 net has no non-default
rule. This branch sets the insertion of 670.6 ps over the limit of 600
and the skew of 208.3 ps over 100, and the hold misses at FF that end
at the row registers.

The worst setup path runs from ``u_broadcast.row_bank[0]`` (554.6 ps) to
tile 15's ``feat_bank`` through eleven buffers on long wires, against the
tile's clock pin at 327.2 ps.

6. The project's own checks on the top
======================================

Run from the same build beside the sign-off, as ``make signoff`` runs
them (CPUs 8 to 13, flat checks on CPU 14):

.. code-block:: text

   make LEVEL=hoya_sct check-floorplan   CHECK FLOORPLAN PASS (floorplan and placed; 24 top chains, longest 368)
   make LEVEL=hoya_sct scan-sim          SCAN SHIFT PASS (216 chains, 78,054 flip-flops)
   make vt-mix                           VT MIX PASS (11.64% SLVT of 549,311 cells; the top's own 3.19%)
   make flat-inputs                      both levels' parasitics exported (signoff --only parasitics)
   make flat-clock                       FLAT CLOCK FAIL

The flat clock check over all 78,054 flip-flops:

.. code-block:: text

   FAIL  insertion SS     670.6 ps, limit 600 ps, 78054 flip-flops
   FAIL  skew SS          198.4 ps, limit 100 ps, earliest 472.2 ps, mean 523.7 ps
   pass  parasitics SS    0 drivers unannotated
         split SS         pin to 16 block clock pins 352.4 to 371.1 ps, inside a block 175.8 to 180.6 ps, skew inside 52.4 ps
         split SS         8822 flip-flops of the top's own 472.2 to 670.6 ps
         SRAM SS          clock pins 478.3 to 532.8 ps, not judged
   pass  insertion FF     471.1 ps, limit 600 ps, 78054 flip-flops
   FAIL  skew FF          177.6 ps, limit 100 ps, earliest 293.5 ps, mean 349.1 ps
         split FF         8822 flip-flops of the top's own 293.5 to 471.1 ps

The hand-off views were built ahead of the release run's own view step,
from the same routed top and the flat inputs' parasitics, into a separate
folder (``make macro-views MACRO_RUN=rel-4
MACRO_PARASITICS=build/signoff/hoya_sct_flat/parasitics
MACRO_VIEWS=build/macro_views_rel4``), and checked there (``make
check-macro-views`` with the same folders): the LEF equals the database
(outline 523.908 x 402.840 um, 1,215 pins), each model's setup and hold
equal the routed top's at every corner and its late clock-to-output lies
within 1.9 ps (``drain_data[33]`` at SS), and the delivered SDCs give the
sign-off's own worst slacks (func SS: inputs setup -30.26 ps at
``scan_in[29]``, hold +1.51 ps at ``wgt_data[100]``).

7. Sign-off of the top
======================

``make signoff-top SIGNOFF_JOBS=10`` (``signoff run
signoff/hoya_sct.toml -j 10``), unpinned, beside the checks above:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  bench        15 of 15 items passed, 99 s
   PASS  coverage     5 of 5 items passed, 111 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  parasitics   3 of 3 items passed, 1607 s
   OPEN  electrical   1 of 13 items passed, 1607 s
   OPEN  slack        31 of 36 items passed, 1608 s
   PASS  corners      11 of 11 items passed, 1608 s
   PASS  grid         7 of 7 items passed, 2481 s
   PASS  power        3 of 3 items passed, 2637 s
   PASS  placement    4 of 4 items passed, 2645 s
   PASS  exceptions   3 of 3 items passed, 3529 s
   OPEN  clocks       5 of 10 items passed, 3530 s
   PASS  constrained  19 of 19 items passed, 3530 s
   PASS  sdc          20 of 20 items passed, 3532 s
   FAIL  lvs          7 of 8 items passed, 3826 s
   PASS  macros       15 of 15 items passed, 4704 s
   OPEN  drc          3 of 6 items passed, 5089 s
   OPEN  ir           0 of 2 items passed, 5140 s
   OPEN  routing      5 of 12 items passed, 5993 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 201 s
   FAIL  record       21 of 23 items passed, 0 s
         fail cell_area_um2: 7615, recorded as 7460 (within 149)
         fail setup_slack_ns: -0.030263, recorded as -0.069085 (within 0.02)
   figures: synth_cells=34245 cell_area_um2=7615 wire_length_um=1.2213e+06 power_mw=313.78
            setup_slack_ns=-0.030263 hold_slack_ns=-0.039819 top_aspect=1.3005
   SIGNOFF FAIL hoya_sct (not signed off): 23 passed; failed: lvs, record; open: routing, ir, drc, slack, clocks, electrical

LVS traced every net to its pins: its one failed item is the pending row
of top-t25's short, under which nothing failed any more, so the row was
removed afterwards. ``signoff run signoff/hoya_sct.toml --only lvs``
without the row: started after the row was removed and not ended when this record was written.

The slack check's figures:

.. code-block:: text

   fail setup/func/SS: -0.030263 ns, scan_in[29] to tile[2].u_tile/scan_in[5]; 35 of 20969 endpoints miss
   fail hold/func/TT:  -0.007643 ns, u_weight_dist.g_stage[2].stage_q[468] to u_weight_dist.g_row[3].row_q[84]; 6 of 20969
   fail hold/func/FF:  -0.039819 ns, u_broadcast.feat_q[32] to u_broadcast.g_row[0].row_q[32]; 272 of 20969
   (shift mode alike for hold)

The clocks check's figures:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.097094 ns (at most 0.05), u_broadcast.g_row[3].row_q[5] at 0.6019, mean 0.5048; 6 of 800 port registers over
   fail port_skew/func/TT/clk: 0.10054 ns, mean 0.3865
   fail port_skew/func/FF/clk: 0.10101 ns, mean 0.3206
   fail slew/func/TT: 139.88 ps (at most 60), u_drain.g_column[3].row_q[1]/CLK; 8 of 8822 pins over

The port register over the limit and the hold misses lie on the late
branch of section 5. The clock slew at the drain's column 3 stays after
the split of the trim groups (b843376), which top-t27 added for it.

8. Open
=======

* The late branch: the clock tree stage feeds each SRAM's clock buffer
  from the input net of the nearest ungated register tree buffer however
  far it lies, and here two of them hang on the array region's level-0
  net. The flat clock, the port register skew, the hold misses at FF and
  TT and part of the setup picture follow from it. It was found on the
  final database of this run and is not mended in the flow.
* The router markers at the tiles' edges, now also at two tile clock
  pins, and the Rect_Only markers on the two wide clock nets; the strips
  of the detailed route leave markers of their own, which vanish with
  them, and did not keep the vias of tile pins outside the tiles.
* The setup misses on scan inputs into tile scan ports in functional
  mode, the slew pins, the clock slew at the drain's column 3, the static drop (3.25% on VDD, 2.94% on VSS against 2.2%)
  and the 24 DRC markers on M6 and M7 are not traced further in this record.
* The hold ECO and the marker stage were not run on this route.
