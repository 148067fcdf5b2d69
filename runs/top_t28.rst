.. ============================================================================
.. top_t28.rst: the top with the strips in the global route and the marker
.. stage in the chain
.. ============================================================================

===============================================================================
Runs top-j2, top-j3, tile-m1 and top-t28: LVS shorts at the tiles' edges
===============================================================================

``make signoff`` at 518260b (the flow of rel-6) failed on two other build
machines on the sign-off's LVS, with two shorts that ``signoff/pending``
did not cover::

   hoya_sct:lvs:shorts: 2 shorts: net25200 to tile_in_10_272_net, net34625 to tile_in_15_525_net

On this project's build machine rel-6 had passed LVS, with 14 router
markers between a net and a tile at five places (record of rel-6,
section 5). The flow is the same on every machine and pinned at 8
threads; the routes differ between machines all the same (rel-6's tile,
laid out again from unchanged inputs, differed from rel-5's by 14 um of
wire).

=========== ============== ==================================================
Run         Commit         What
=========== ============== ==================================================
top-j2      a470770        judgment route of top-t28's placement without the
                           strips (``edge_gcells.tcl``, EDGE_STRIPS=0)
top-j3      a470770        the same route with the strips laid
                           (EDGE_STRIPS=1)
tile-m1     a470770        the marker stage's way of routing again, on the
                           routed tile of top-t28's build
                           (``tests/cases/markers_reroute_tile.tcl``)
top-t28     a470770        both levels from an empty build folder on a new
                           build machine: the tile (inputs unchanged since
                           2aef480) to GDS and its views, the top from
                           synthesis through its global route stage with
                           the strips, and its detailed route (section 4)
=========== ============== ==================================================

The flow files that these runs read are those of a470770; the stages up
to the top's clock tree are the same as at 518260b.

1. Cause
========

A net reaches a tile input pin on M4 from the west, and its via to M3 or
M5 must stand outside the tile: the tile's abstract covers M1 to M6 with
one obstruction, under which lies the tile's own metal. A top wire in a
tile is a router marker against that obstruction, and the sign-off's LVS,
which traces the GDS with the tile's layout in it, reads it as a short
wherever it touches tile metal: both shorts above join a top net to the
net of a tile input (``tile_in_10_272`` of tile 10, ``tile_in_15_525`` of
tile 15). Top-t25 had left such a short too (net53 to ``tile_in_14_490``).

The detailed route lays strips 0.3 um wide on M3, M5 and M6 outside each
tile's west edge, so that vias stay off the edge; the global route had not
seen them, so it counted the tracks under the strips in the gcells along
the edges, and its guides sent more vertical wires through those gcells
than the detailed route could lay there. Judgment routes of top-t28's
placement, read in the 3,498 gcells that the strips cross (``make
hoya_sct-edge-gcells``; both ran by hand with the target's commands on
CPUs 12 to 14 at 3 threads, while the top's clock tree and global route
stage ran on CPUs 0 to 7):

============================================== ============ ============
Edge gcells                                    top-j2       top-j3
                                               no strips    strips
============================================== ============ ============
Guides on M3 crossing them                     13,316       6,855
Guides on M5 crossing them                     10,553       6,261
Gcells with more M3 guides than M3 tracks      311 (1,062   51 (353
west of the strips                             over)        over)
Gcells with more M5 guides than M5 tracks      365 (561     50 (159
west of the strips                             over)        over)
Wire length                                    1,268,208 um 1,270,201 um
============================================== ============ ============

A guide counts in each gcell that it crosses; a net can use a gcell on a
layer without a vertical run there, so the counts bound the crowding and
do not measure it. The strips do not empty the edge gcells: 51 and 50
gcells are still over on M3 and M5.

2. Changes (a470770)
====================

* ``strips.tcl`` lays and removes the strips. The global route stage lays
  them before its first route and keeps them through its repairs and hold
  windows; the detailed route lays them as before; each stage removes
  them before it writes its database.
* The detailed route reads its report into markers and sorts them: in a
  tile, between nets, against a strip alone, other (``route.tcl``).
* The marker stage (``markers.tcl``) now stands between the detailed route
  and the final stage. While a marker lies in a tile or between two nets,
  up to two passes take the wires off the nets that the markers name and
  off every net (but the supplies, ``clk``, the trunk and the tile tree)
  whose guide crosses a marker's box grown by 0.6 um, and route them again
  with the strips laid and every other wire kept. Top-t26 had routed the
  marked nets alone on the same guides and left them where they were. A
  route without such markers passes through the stage unchanged.
* ``make markers-read`` runs the marker reader on a written report with
  one marker of each class, which it sorts right, and on a report with a
  broken box line, which it refuses (``READ MARKERS PASS``, run at
  a470770).

3. Routing again on a routed block (tile-m1)
============================================

On the routed tile of top-t28's build, at 4 threads on CPUs 8 to 11: the
nets whose guides cross two made-up marker boxes, one at the tile's
centre and one 20 um east, lost their wires (120 nets of 31,147) and were
routed again with every other wire kept:

.. code-block:: text

   pin access          8 min 37 s
   markers by round:   547, 180, 177, 0
   total               3,459 s

The first round went through the whole tile, as top-t26's had through the
whole top (20 minutes of its 45), and the router ended with no marker.
The run read the stage's procedures from ``markers.tcl`` before they moved
into ``route.tcl``, where the test script now finds them, with the same
text.

4. Top-t28
==========

The build machine was new: every stage of both levels ran from an empty
build folder, at 8 threads on CPUs 0 to 7, with the side runs above on
CPUs 8 to 14. The tile's detailed route took 63 minutes (tile-r4: 36),
the top from synthesis to its clock tree 40 minutes and its global route
stage 48 (rel-6: 25 and 64).

Tile (inputs unchanged since 2aef480), flow's own timing at its final
stage: setup +152.4 ps at SS, hold +5.1 ps at FF, 4,327 flip-flops at
177.8 ps mean arrival and 52.6 ps of skew at SS. Its sign-off was not run
in this build.

Top, against rel-6:

=================================== ============== ==============
Global route stage                  rel-6          top-t28
=================================== ============== ==============
Strips in the global route          no             yes
First route, gcells over            0              0
Setup at SS after the first route   -164.2 ps      -139.5 ps
Delay cells for hold                554            89
Setup at SS at the stage's end      -56.5 ps       +1.7 ps
Hold at FF at the stage's end       -19.1 ps       -11.2 ps
Insertion, all flip-flops, SS       598.7 ps       593.9 ps
Skew, all flip-flops, SS            90.2 ps        82.6 ps
=================================== ============== ==============

Every route of the stage ended without a gcell over.

The detailed route started at 17:27 on the global route stage's database
and had not ended at 19:59, when this record was written. Its log then
held 14 of its 30 rounds, against rel-6's first 14 (record of rel-6,
section 5):

.. code-block:: text

   top-t28  16474, 2202, 1162, 182, 154, 145, 142, 140, 133, 128, 123, 122, 113, 113
   rel-6    20531, 2460, 1216, 221, 154, 154, 150, 150, 149, 147, 142, 136, 128, 126

The round counts do not say where the markers lie, and the classes
(in a tile, between nets, against a strip, other) are read only once
the route ends. The marker stage, the final stage, the project's checks
and the sign-off did not run on top-t28, so the changed flow has neither
a final marker count nor an LVS figure.

The detailed route ended with the session that started it. It was
started again from the global route database at 20:35 on the next day,
as ``make signoff`` at 34465e6, and stopped after 12 minutes, still in
pin access, to give the build machine to top-t29 (record of top-t29),
which lays out the top with the finder's search and the same flow.

5. Open
=======

* Whether the changed flow clears the LVS shorts is not known: top-t28's
  detailed route, the marker stage and the top's sign-off are still to
  run. A route may leave markers in tiles that two passes of the marker
  stage do not clear; the stage then says so with a warning, and the
  sign-off's LVS fails wherever such a wire touches tile metal.
* The strips leave 51 edge gcells on M3 and 50 on M5 with more guides
  than tracks west of the strips (top-j3).
* Each pass of the marker stage goes through the whole die in its first
  round (tile-m1: about 20 of its 58 minutes on the tile, top-t26: 20 of
  45 on the top); its time on a route of a470770 is not measured.
* The tile's sign-off and the top's checks were not run in this build.
