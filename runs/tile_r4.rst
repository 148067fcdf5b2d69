.. ============================================================================
.. tile_r4.rst: tile rebuilt and signed off with the balance stage's undo
.. ============================================================================

==============================================================
Run tile-r4: the tile rebuilt with the balance stage's undo
==============================================================

=========== ============== ==================================================
Run         Commit         What
=========== ============== ==================================================
tile-r4     703534c;       ``make tile-final`` from synthesis on a new build
            091e428;       machine, at 8 threads on CPUs 0 to 7; then the
            a54c642;       balance and final stages again at 091e428 (4
            f0a9109        threads) and ``make signoff-tile`` at 091e428
                           (``-j 4``), at a54c642 (``-j 6``) and, in a
                           later session on the same machine and build,
                           at f0a9109 (``-j 6``)
=========== ============== ==================================================

1. Build
========

The tile took 49 minutes from synthesis to GDS, 36 of them in the detailed
route, which ended without a marker. The stage logs give:

.. code-block:: text

   synthesis: 77.47 s         clock_tree: 156.53 s      detail_route: 2162.15 s
   global_place: 98.72 s      global_route: 223.64 s    balance: 73.52 s
   setup SS: worst 152.4 ps, tns 0.0 ps
   hold  FF: worst 5.1 ps
   clock SS: pin 16.3 ps, insertion from the pin min 120.2 max 172.7 mean 161.5 ps

The balance stage swapped 351 cells to SLVT in ten rounds, none of which
cost hold, and ended with a stage spread of 51.9 ps:

.. code-block:: text

   balance: before 2 274.3 3 298.1 4 328.4 5 359.8 6 306.7
   balance: round 11 found no LVT cell on the paths of stage 2
   balance: 351 cells swapped to SLVT, stage spread 51.9 ps, hold at FF 5.1 ps

2. Balance stage undo
=====================

When a round took hold at FF under the 5.0 ps floor, the stage restored the
swaps of every round and kept the slacks of the round before, so its
closing line printed a spread that the database no longer had and its
report listed no cell. Commit b4ffc3f adds a closing check to the stage: it
updates the timing, reads the stage slacks and hold again and compares them
and the report's cells with the database. The fault case
``tests/cases/balance_round_hold.tcl`` forces the hold read of round 2 to
1 ps under the floor. On the stage before the mend the check stops it:

.. code-block:: text

   balance: round 2 takes hold at FF to 4.0 ps, undone
   balance: 0 cells swapped to SLVT, stage spread 61.7 ps, hold at FF 5.1 ps
   balance: closing check: stage 2 reads 274.3 ps, printed 300.6 ps
   balance: closing check: stage spread reads 85.5 ps, printed 61.7 ps

With the mend (091e428) only round 2's 101 swaps are undone, and round 1's
56 swaps stand in the report:

.. code-block:: text

   balance: round 2 takes hold at FF to 4.0 ps, its 101 swaps undone
   balance: after the undo, stages 2 300.6 3 298.1 4 328.4 5 359.8 6 306.7, hold at FF 5.1 ps
   balance: 56 cells swapped to SLVT, stage spread 61.7 ps, hold at FF 5.1 ps
   balance: closing check passed, 56 cells listed, 5 stage figures and hold read again

The tile sign-off's faults check plants the old undo
(``tests/cases/balance_undo_all.patch``) and requires the check to fail
(2597d66: 4 of 4 faults caught). On the normal run no round costs hold, so
the balance and final databases at 091e428 are byte for byte those of
703534c (equal SHA-256 of ``5_3_balance.odb``, ``6_final.odb``, ``.v``,
``.def``, ``.spef`` and ``.gds``).

The spread after an undo can stay above the specification's 60 ps (61.7 ps
in the fault case) while the stage passes its own check: only ``make
stage-balance`` fails it. After an undo the loop ends, so one costly round
ends the balancing.

3. Sign-off
===========

``make signoff-tile`` ran three times on this build: at 091e428, at a54c642
with the top's later RTL and testbench cases (2a82027 to 0a2fb0f), which
the tile's bench, gate-level runs and mutants run through, and the fourth
fault, and at f0a9109, whose commits since a54c642 change the top's pin
placement, the hand-off views, one testbench message and documents. All three
passed with the same layout figures. At a54c642, and alike at f0a9109:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       22 of 22 items passed
   figures: bench_cycles_per_pair=8 bench_block_cycles_per_pair=8.4482 ... setup_slack_ns=0.15279 hold_slack_ns=0.005061
   SIGNOFF PASS sct_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

``make stage-balance`` on the final tile reads a spread of 51.9 ps (STAGE
BALANCE PASS).
