.. ============================================================================
.. top_rel2.rst: release run rel-2 and release 1.0
.. ============================================================================

==========================================
Run rel-2: release run and release 1.0
==========================================

Run rel-2 is ``make signoff`` on a clean clone with an empty ``build/``
folder and an empty HOME, 8 flow threads on CPUs 0 to 7 and the side
streams on CPUs 8 to 13. It rebuilt and signed off the tile, but the top's
global route did not end, and the top was not routed. Release 1.0
therefore goes out from the best routed top, run top-t6, as section 4
describes.

1. Course of the run
====================

The run started on commit 0e771ff. Trial h1 ran beside it, the global
route stage on the clock tree database of fe02557 (the same clock tree
script). Its first route converged only in the 30th and last round of
rip-up, and the repair's incremental route then stopped the stage with
GRT-0232 (congestion too high). The release run was stopped in its own
first route, fe02557 was reverted (4adf5ff, the clock tree of top-t6), and
``make signoff`` was started again in the same clone and build at 4adf5ff.
The stage stamps hash their inputs, so the tile and the top up to the
placement were kept, which a clean build of 4adf5ff would make alike, and
the top was redone from the clock tree.

=============================== ================ ==================================
Step                            Ended            Result
=============================== ================ ==================================
Tile, synthesis to GDS          0 h 39 min       routed, 0 markers
Tile views, top to placement    0 h 56 min
Top clock tree (second start)   1 h 11 min       tile pins 384.8 to 385.4 ps at SS
Top global route, first route   about 1 h 39 min converged in its 28th round
Top global route, repair        2 h 25 min       stopped after 42 minutes
Tile sign-off and checks        1 h 39 min       beside the top, see section 2
=============================== ================ ==================================

The stage's first repair (``repair_design`` on global-route estimates,
inside the incremental window) had not ended after 42 minutes, where the
same step on top-t6's placement takes about 4 minutes (trial h2 below). Its
incremental route had found overflow and was ripping up and routing again,
which ends either in a route or in GRT-0232. The run was stopped there,
since a detailed route and the top's sign-off would have taken another
3 hours.

The top's placement in rel-2 is not top-t6's. The rebuilt tile's views
differ from rel-1's (the tile's clock tree and routes moved slightly: stage
spread 51.8 against 51.9 ps), the top's synthesis reads those views, and the
placement that follows has 146 clock gate clones where top-t6's has 141.
The global route of this top therefore converges on some placements and
not on others, with no margin left: the first route needs 28 to 30 rounds,
and an incremental route after repair can't clear what the repair adds.
This is the first item of the next top run.

2. Tile
=======

The tile's sign-off passed every check except record, which found no
``tile_aspect`` in ``runs/signoff.csv``. That figure was recorded
(``signoff run signoff/sct_tile.toml --only placement,goals --record``,
1.000) and ``signoff run signoff/sct_tile.toml --release`` was run on the
rel-2 tile in a clone of 4adf5ff with that row:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sct_tile: 28 passed; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels

The project's own checks of the tile in rel-2 all passed: check-floorplan
(82.6 x 82.6 um, 57.8% starting utilization, 12 chains, longest 394),
scan-sim (12 chains), reset-sim and stage-balance (51.8 ps). The mission
reports from this run are in mission_rel2.rst.

3. Trials beside the run
========================

Three runs went on beside the release run, each in a scratch folder.

* Trial h1, described in section 1, is the reason for 4adf5ff.
* Trial h2 is the global route stage on top-t5's clock tree database (that
  of top-t6), with the delay cells for hold moved after the last slew
  repair and read on global-route estimates in each pass, each pass routed
  before the next, with a 30 ps margin. It ended without overflow, 141
  delay cells in one pass, hold +0.1 ps at SS and 0.0 ps at FF at the end
  of the stage, where top-t6's stage ended at -1.5 and -19.4 ps with 171
  cells. A second pass found no endpoint under the margin, although the
  stage's closing report puts a scan path at 0.0 ps at FF, so the two
  readings disagree on at least that path. The cause is not known, the
  change is not committed, and the database was not routed.
* Run top-e3, the hold ECO on top-t6's routed database, stopped in its
  detailed route (record top_e3.rst).

4. Release 1.0 from top-t6
==========================

Top-t6 (c73a356, record top_t6.rst) is the best routed top, and its flow
files equal those of 4adf5ff but for the floorplan check's configuration.
It was built on rel-1's tile, whose sign-off was run again in the
development build at the release bars (``signoff run
signoff/sct_tile.toml --release``, SIGNOFF PASS, 29 checks passed), so
that the top's levels check reads a tile sign-off of this RTL.

``make macro-views`` built the hand-off views from top-t6's routed
database (``doc/integration.rst`` gives their figures), and ``make
check-macro-views`` then failed on one figure:

.. code-block:: text

   pass  outline: 523.908 x 402.840 um
   pass  pins: 1215 of 1215 equal in name, use, direction, layer and shape
   pass  SS     vox_* setup         -218.6    -218.6        0.0 vox_data[42]
   FAIL  SS     drain_* late         743.3     744.5        5.9 drain_data[99]
   FAIL  TT     drain_* late         556.7     557.8        7.1 drain_data[99]
   FAIL  FF     drain_* late         456.6     457.7        7.8 drain_data[99]

The models' clock-to-output at the drain outputs differs from the routed
top's by up to 7.8 ps against the check's 5 ps, where rel-1's agreed
within 2.52 ps. The cause was not found in this run.

``signoff run signoff/hoya_sct.toml --release`` on top-t6:

.. code-block:: text

   started in the development build on top-t6's database; it had not
   ended when the machine it ran on was stopped, and its log went with
   the machine. Verdicts it had given by then:

   pass  lock, size, design, structure, bench, equiv, coverage, gatesim,
         placement, mutants, rtl, grid, lvs, crossings, power, macros,
         parasitics, corners, exceptions, constrained, sdc
   FAIL  slack, drc, clocks
   not reported  ir, electrical, routing, levels, record and the rest

The top's ``--release`` verdict is therefore not complete. The three checks
it had failed also failed in top-t6's own sign-off run (record
top_t6.rst).

5. Flat timing with the budgets from the top's registers
========================================================

Since db63b7f the flat timing check counts the port budgets from the
register nearest the mean over the top's own registers, as the top's
sign-off does, and no longer over all 78,006 flip-flops, whose mean the
tiles' 69,232 set 57 ps later at SS. ``make flat-timing`` at that commit
on top-t6 and rel-1's tile:

.. code-block:: text

   mode  corner  setup (ps)  setup TNS   hold (ps)  hold TNS
   func  SS          -127.5    -1536.2       -32.1     -46.3
   func  FF            45.0        0.0       -47.1   -9797.2
   shift SS          6181.3        0.0       -32.1     -46.3
   shift FF          6389.3        0.0       -47.1   -9797.1

   func SS setup, top to block: -127.5 ps, 41 of 4,720 endpoints, scan_in[23]
     to tile[1] feat_data_q[43]/SI (before db63b7f: -181.0 ps, 61)
   func SS setup, top to top: -15.4 ps, 3 endpoints, lane_1_q to feat_q
   func FF hold, top to top: -47.1 ps, 112 endpoints; top to block: -46.7 ps,
     455 endpoints, row_q[31] clocked at 299.8 ps into tile[4] (433.1 ps)
   inside the tile: setup +305.1 ps at SS, hold +1.8 ps at FF

The scan inputs into the tiles now read -127.5 ps at SS in func mode, and
-19.6 ps in the top's own sign-off. The rest of that gap is the tile
model's setup check at the scan inputs, taken at a 12.8 ps edge while the
top delivers up to 864 ps there (section 6).

6. Open
=======

* The top's global route has no margin (section 1). The next top run
  starts there.
* The tile views of top-t6 carry no transition limit at the tile's inputs,
  so the top's repair and its sign-off never saw the 828 tile input pins
  over the kit's 320 ps (worst 1,519.6 ps). Commit 01292bb writes a tile
  model with a 300 ps limit, setup checks taken at that edge and hold
  checks at an ideal edge. A session on top-t6 with it flags 880 pins over
  300 ps and moves the worst tile-input setup from -19.6 to -60.1 ps
  before any repair. It takes effect at the next top run, which it sends
  back to synthesis.
* Every open item of top-t6 (record top_t6.rst and ``signoff/pending``).
* The views' drain clock-to-output (section 4).
* Trial h2's reading of hold, and the hold ECO (top-e3).
