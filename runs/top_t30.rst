.. ============================================================================
.. top_t30.rst: engines a window apart, and the top laid out with it
.. ============================================================================

===============================================================================
Run top-t30: the finder's engines a window apart, and the top with them
===============================================================================

Two faults of the top were open at 183d8b0. ``shared_4_22_over``, a full
window at offsets 4 and 22, ran at 260 cycles for 256 weight beats against
interface section 8 (record of top-t29, section 1). And the flow of
a470770, which answers the LVS shorts at the tiles' west edges (record of
top-t28), had not yet been through a finished route. Top-t30 lays out the
top with both changes.

=========== ============== ==================================================
Run         Commit         What
=========== ============== ==================================================
bench       35d556a        the sign-off's bench list, ``make reset-sim`` and
                           the sign-off's bench, mutant and coverage items
                           (``make test``'s top items) on the new finder
top-t30     35d556a        ``make signoff`` on a new build machine from an
                           empty build folder: the tile (inputs unchanged
                           since 2aef480) and the top from synthesis at 12
                           threads
=========== ============== ==================================================

1. Finder: each engine reads its own window
===========================================

At 210e00e the finder fetched a window's eight output coordinates into one
set of registers that both engines read, in four cycles through all four
coordinate SRAMs, and fetched the next window only when both engines were
idle. At two active offsets each engine makes one list a window, so engine
0's list of window 1 could start only after engine 1's list of window 0
had ended. In ``shared_4_22_over`` both of those lists search for 65
cycles, 130 together against the 126 that window 0's weights leave::

   SPAN shared_4_22_over 260 cycles for 256 weight beats

At 35d556a each engine reads the output coordinates of a window through
its own coordinate copy into its own registers, one even and one odd entry
a cycle, and starts the next window as soon as its own lists have ended
(specification, section 3.1). The window unit offers the next window once
both engines have read the current one, so the engines are at most one
window apart, and each engine's lists of a window now have the weights of
the window before to end in. The search itself, the hit latency (9 cycles)
and the list order that the sequencer sees are unchanged. The window unit's
``window_last`` output had no user left and was removed.

``shared_4_22_over`` now runs in ``test=limits``, the sign-off's list, and
``make full-rate-miss`` and the pending row ``full_rate_miss`` are gone.
The following table gives the bench's figures (Verilator, the twelve runs
of the sign-off's list, all passing on 35d556a).

========================== ===================== =====================
Case or figure             210e00e               35d556a
========================== ===================== =====================
``shared_4_22_over``       260 for 256           256 for 256
``shared_4_22``            256 for 256           256 for 256
``shared_4_22_edge``       256 for 256           256 for 256
Full residency             8.0000                8.0000
Whole block                8.4446                8.4446
Sparse                     53.76                 53.76
========================== ===================== =====================

``make reset-sim`` passes in Icarus, with the finder's new registers
(start count, the two engines' read flags and capture flags) in its list in
place of the shared fetch's. The sign-off's bench, mutant and coverage items
pass; coverage leaves out the 2 points of the enable check's counter (of
471) and leaves one point uncovered, the ``default`` arm of the engine's
state decode.

Three further cases in ``test=limits`` (``slow_4_22``, ``slow_4_13_22`` and
``slow_4_10_13_16_22``, d29852f) place the rows of a 512-entry block by a
seeded climb on a cycle count of one list's search that the model keeps,
written from the specification, so that engine 1's first list and the
later lists of both engines search for as long as the climb could make
them: 63 to 65 cycles, read from a copy of the bench that prints the
engines' states and is not kept. All three run at one weight beat a cycle
(256 for 256, 384 for 384 and 640 for 640). No placement of the climb, nor
477 seeded random placements of two to seven offsets run through the bench
outside the project, gave a list of more than 65 cycles. Engine 1's first
list has the least time of any: with engine 0's first list at its shortest
(7 cycles), 71 cycles of search keep the full rate and 72 miss a weight
beat, read from the same printing copy of the bench.

The mutant check at 35d556a with these cases (``make test``'s top items)
passed with five survivors in the finder engine. ``held_low_4_13``
(fd66efe, ``test=limits``) was placed so that a slot's low bound taken
without its maximum stretches engine 1's first list from 54 to 73 cycles,
and the mutant check at fd66efe catches that mutant (top 29 of 30 and 17 of
20). Four survive, argued in the specification, section 13.2: three in
engine 1 change only which reads a search sends and when (the longest
lists that a climb on the model with each change found search for 62, 65
and 70 cycles, below the 71), and one in engine 0 adds reads of pair 0 that
change no interval on a sorted block.

2. Layout of the top
====================

Top-t30 ran ``make signoff`` at 35d556a on a new build machine from an
empty build folder. The tile (inputs unchanged since 2aef480) was built
first, by ``make tile-final`` at 8 threads on CPUs 0 to 7, from 06:34 to
07:45 (its detailed route 54 minutes). The top's flow then ran at 12
threads on CPUs 0 to 11, and the tile's stream beside it on CPUs 12 to 14.

=============================== ========== ==================================
Stage                           Ended      Figures
=============================== ========== ==================================
Synthesis                       07:49      43,789 cells with the 24 macros
                                           (42,248 at 210e00e)
Floorplan, grid, scan           07:49
Global placement                08:15
Placement repair                08:21      setup +15.3 ps at SS, worst
                                           reg2reg at ``u_coord_ram_a1``'s
                                           address; hold +7.4 ps
Clock tree                      08:28      setup +12.6 ps at SS, hold
                                           -7.1 ps at FF; insertion
                                           559.5 ps, skew 65.0 ps at SS
Global route stage              09:33      no gcell over in any route (the
                                           first route after 38 extra
                                           rounds); 195 delay cells; setup
                                           -17.4 ps at SS, hold -9.6 ps at
                                           FF; clock 587.7 ps, skew
                                           85.5 ps at SS
Detailed route                  11:52      30 rounds at 12 threads, 30.7 GB
                                           at its peak; 51 markers
Marker stage                    stopped    first pass, 299 nets, running
                                           at the landing
=============================== ========== ==================================

The tile's stream passed every step::

   SIGNOFF PASS sct_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   spread 49.5 ps, limit 60 ps; setup slack of the whole tile 150.9 ps

The sign-off's figures for the tile are setup +150.9 ps at SS and hold
+5.1 ps at FF; ``make check-floorplan``, ``make scan-sim``, ``make
reset-sim`` and ``make stage-balance`` pass.

The one hold miss of the global route stage is again ``scan_en`` into tile
15, where the hold stage finds no setup room for a delay cell::

   hold_cells: no setup room for a delay cell at tile[15].u_tile/scan_en (hold FF -9.6 SS 40.0, setup -794.6 ps)

The detailed route took 37 and 40 minutes for its first two rounds and
about 1 to 4 minutes for each later one:

.. code-block:: text

   markers by round: 11587, 1961, 1097, 171, 152, 151, 145, 144, 140, 140,
                     140, 134, 116, 112, 107, 103, 103, 110, 104, 99, 66,
                     61, 61, 60, 60, 61, 59, 59, 51, 51, 51
   markers: detailed route: 51 markers: 36 in a tile, 0 between nets, 5 against a strip alone, 10 other

The 36 markers in a tile lie on 13 nets: shorts on M4 to M6 (27) and
spacing (6) at the tiles' edges near x = 162.9, 347.9 and 440.3 um, among
them ``tile_in_3_576``, ``tile_in_2_625``, ``tile_in_2_682``,
``tile_in_6_52``, ``feat_row_data[89]`` and four top nets, and three
Rect_Only on M6 on the clock net ``clknet_clk_strip_hop`` at 300.2,
113.3 um, the place of one of rel-6's Rect_Only markers. The 10 other
markers are Rect_Only on ``clknet_clk_trunk_3`` and spacing and end-of-line
on M6 on two top nets. Rel-6's route, without the strips in the global
route, had left 14 markers in a tile at five places.

The strips in the global route therefore did not keep the detailed route
out of the tiles. The marker stage started its first pass at 11:52 and
took the wires off 299 nets around the markers. Its first round goes
through the whole die, and at 12:14 it stood at 40% with 148 markers; it
was still running when the run was stopped with this release's landing, so the run has no count
after the marker stage, no GDS, no LVS figure and no sign-off of the top.

The placed top (``3_4_detail_place.odb``, drawn by
``flow/hoya_sct/image.tcl``) and the top after the detailed route
(``5_2_route.odb``, drawn by ``flow/hoya_sct/final_image.tcl``), both
converted as ``make pictures`` does:

.. image:: hoya_sct_placed_t30.png

.. image:: hoya_sct_route_t30.png

3. Open
=======

* Part of the LVS question stays open: whether the marker stage clears
  the 36 markers in a tile, and whether the sign-off's LVS then passes,
  is not known.
* The run's stage times (tile 71 minutes, top to its global route 108,
  detailed route 139) leave no room in one working session on this build
  machine for the marker stage, the final stage and the top's sign-off
  after a start from an empty build folder.
* The top's checks and its sign-off did not run on top-t30.
