.. ============================================================================
.. top_t29.rst: the finder's search and the top laid out with it
.. ============================================================================

===============================================================================
Run top-t29: the finder's search of all eight slots, and the top with it
===============================================================================

Two faults of the top were open at 34465e6. A full window whose neighbours
at one offset lie far apart and unevenly in the list ran below one weight
beat a cycle, against interface section 8 (section 1). And on two other
build machines ``make signoff`` at 518260b had left two top wires shorted to
tile inputs at the tiles' west edges, which a470770 answered with strips in
the global route and the marker stage in the chain, without a finished
route (record of top-t28). Top-t29 lays out the top with both changes.

=========== ============== ==================================================
Run         Commit         What
=========== ============== ==================================================
bench       210e00e        the sign-off's bench list, ``make reset-sim`` and
                           the two spacings of ``test=uneven_probe`` on the
                           new finder (Verilator and Icarus)
top-t29     62a24a0        ``make signoff`` with the tile's stamps current
                           (tile of top-t28's build, inputs unchanged since
                           2aef480): the top from synthesis to GDS at 12
                           threads, both sign-off runs and every own check
=========== ============== ==================================================

1. Finder: a list searches all eight slots at once
===================================================

Since ad2aecd a slot whose walk passed two pairs galloped: it read the pairs
4, 8, 16 and so on past it, one a cycle, and then narrowed by halves at two
cycles a step, about 2 log2 G + 8 cycles for a target G pairs on. Neither
prediction of 1a1ac52 fits targets that lie apart unevenly. In
``test=uneven_probe`` window 1's targets at offset 4 lie 31 and 91 entries
apart by turns, or 11 to 161 apart, each of the eight slots gallops, and
the list takes longer than the 128 cycles of window 0's weights::

   BENCH FAIL uneven_widen_4_13: full residency: 256 weight beats took 264 cycles from first to last, 8.2500 cycles a pair
   BENCH FAIL uneven_alternate_4_13: full residency: 256 weight beats took 268 cycles from first to last, 8.3750 cycles a pair

A lone search is bound to two cycles a step, because the SRAM data is
registered before its compare, while the SRAM could take a read every
cycle. At 210e00e an engine therefore searches all eight slots of a list at
once (specification, section 3.1). It forms the eight targets together and
keeps for each slot the interval of entries in which its result lies. Every
pair read is compared with all eight targets and narrows every open slot it
falls in. A list first reads the pairs 0 to 4, 8, 16 ... 128 past its
pointer, one a cycle, and then the first open slot that no read in flight
can narrow takes a read at the middle of its interval, so up to three reads
for different slots are in flight. The start search, the predictions, the
gallop and the engines' copy of the output addresses are gone. The hit
latency (9 cycles) does not change.

The two cases of ``test=uneven_probe`` moved into ``test=masks``, the
sign-off's list, with four new full-rate cases: uneven spacings at offsets
4 and 22 of one window with three offsets active (``uneven_both_4_13_22``),
seeded random spacings at N = 512 (``random_4_13``, ``random_4_13_22``) and
a window whose neighbours fill the last eight entries of the list
(``end_13_22``). The four new cases already ran at one beat a cycle on the
gallop. The following table gives the weight spans, cycles for weight beats
from the first to the last, and the bench's figures.

========================== ===================== =====================
Case or figure             ad2aecd (gallop)      210e00e (search)
========================== ===================== =====================
``uneven_widen_4_13``      264 for 256           256 for 256
``uneven_alternate_4_13``  268 for 256           256 for 256
``uneven_both_4_13_22``    384 for 384           384 for 384
``random_4_13``            512 for 512           512 for 512
``random_4_13_22``         576 for 576           576 for 576
``end_13_22``              384 for 384           384 for 384
Full residency             8.0000                8.0000
Whole block                8.4482                8.4446
Sparse                     53.76                 53.76
Top cells, synthesized     36,911                42,248
========================== ===================== =====================

Every run of the sign-off's bench list passes on 210e00e, and ``make
reset-sim`` passes in Icarus; its list of probed registers names the
engines' two read-pipeline flags in place of the two flags that the new
engine no longer has. Coverage leaves one point of the top uncovered, the
``default`` arm of the engine's state decode. A cycle model of the search,
written for this change and not kept in the project, ran 200,000 random
and hill-climbed spacings of eight targets in a 512-entry list and gave at
most 65 cycles of search per list. The figure rests on that model, not on
the RTL.

The lists of a window all end before the finder fetches the next window,
so at two active offsets engine 1's first list and engine 0's second
follow each other within what window 0's weights leave after engine 0's
first list. Three further cases test that: ``shared_4_22`` and
``shared_4_22_edge`` in ``test=limits`` spread window 0's dz = +1
neighbours and window 1's dz = -1 neighbours over one plane of 480 entries,
and pass with 9 and 0 cycles to spare (52 and 65, 61 and 65 cycles of
search). ``shared_4_22_over`` adds other rows to that plane, and both lists
search for 65 cycles, 130 against 126::

   SPAN shared_4_22_over 260 cycles for 256 weight beats
   BENCH FAIL shared_4_22_over: full residency: 256 weight beats took 260 cycles from first to last, 8.1250 cycles a pair

The case meets every condition of interface section 8, so the engine of
210e00e still misses the full rate on it, by 4 cycles, with correct
results. It runs in ``make full-rate-miss``, outside the sign-off's list,
and stands in ``signoff/pending`` as ``full_rate_miss``. A mend has to
shorten the worst list or let an engine start the next window's list
while the other still searches. ``last_four_4_13`` in ``test=limits``
leaves slot 3 as the only open slot of a list and passes.

The search costs 5,337 cells of the top's synthesis (eight 32-bit
targets, sixteen 32-bit compares and eight intervals in each engine),
which the sign-off's size check allows.

2. Layout of the top
====================

Top-t29 ran ``make signoff`` at 62a24a0 (the RTL of 210e00e and the flow
of a470770, with the top's flow at 12 threads on CPUs 0 to 11 and the
side streams on CPUs 12 to 14). The tile's stamps were current, so the
tile is top-t28's layout of the inputs of 2aef480 and was not built
again. The top ran from synthesis as follows.

=============================== ========== ==================================
Stage                           Ended      Figures
=============================== ========== ==================================
Synthesis                       20:49      42,248 cells with the 24 macros
                                           (36,911 at ad2aecd)
Floorplan, grid, scan           20:50
Global placement                21:37
Placement repair                21:39      setup +19.5 ps at SS, worst
                                           reg2reg at ``u_coord_ram_a1``'s
                                           address; hold +7.5 ps
Clock tree                      21:56      insertion 564.6 ps, skew
                                           70.9 ps at SS
Global route stage              23:16      no gcell over in any route (the
                                           first route after 43 extra
                                           rounds); 472 delay cells; setup
                                           +5.4 ps at SS, hold -29.9 ps at
                                           FF; clock 648.2 ps, skew
                                           146.0 ps at SS
Detailed route                  stopped    started 23:16; 13,679
                                           violations at 30% of its first
                                           round, 29.0 GB
=============================== ========== ==================================

The tile's stream ran beside the top on CPUs 12 to 14, on top-t28's tile
layout of the inputs of 2aef480, and every step passed::

   SIGNOFF PASS sct_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   spread 51.8 ps, limit 60 ps; setup slack of the whole tile 152.7 ps

The sign-off's figures for the tile are setup +152.7 ps at SS and hold
+5.1 ps at FF; ``make check-floorplan``, ``make scan-sim`` (12 chains),
``make reset-sim`` and ``make stage-balance`` pass. The release run wrote
these figures to ``runs/signoff.csv``.

The worst setup path after the global route stage runs from the drain's
read pointer into the hit-list head of engine 1 (``u_fifo_b.head[17]``)::

   Startpoint: u_drain.read_ptr_q[0]$_SDFFE_PN0N_
   Endpoint: u_finder.u_fifo_b.head[17]$_DFF_P_
                               5.4   slack (MET)

The one hold miss is ``scan_en`` into tile 15, where the hold stage finds
no setup room for a delay cell::

   hold_cells: no setup room for a delay cell at tile[15].u_tile/scan_en (hold FF -29.9 SS -2.2, setup -758.5 ps)

The detailed route was stopped with the landing of this release, before
its first round ended, so the run has no marker count, no marker stage,
no GDS and no sign-off figure, and the LVS question of the record of
top-t28 is still open. The clock figures of the global route stage, over
the limits at SS, were not traced further; they are estimates before the
detailed route.
