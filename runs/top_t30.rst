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
list has the least time of any, and a list of 65 cycles leaves it 9 cycles.

The mutant check at 35d556a with these cases (``make test``'s top items)
passes with five survivors in the finder engine, the same five as without
them: the walk's condition on open slots inverted (engine 1), the read
request held high in the search (engine 0), a slot's low bound taken
without its maximum (engine 1) and two terms of the test whether the read
just sent narrows a slot (engine 1). Each changes only how many reads or
cycles a list takes; none has been shown to cost a list more than the 9
cycles left.
