.. ============================================================================
.. tile_r2.rst: routed tile with clones, stage balance, sign-off pass
.. ============================================================================

==============================================
Run tile-r2: routed tile, stage balance, pass
==============================================

The tile was rebuilt from a clean build folder by ``make tile-final`` at 8
threads: synthesis, scan, floorplan, placement, the clone stage, clock tree,
global and detailed routing, the stage-balance stage (``5_3_balance``), the
final database and the GDS. The whole run took 33 minutes to the routed
database. The whole sign-off run of the tile was then made with
``signoff run signoff/sct_tile.toml --record``, and it ended with
``SIGNOFF PASS sct_tile: 27 passed``. Its figures stand in
``runs/signoff.csv``.

1. Stage balance
================

The routed tile with clones left the first multiply stage the slowest, as
the flow's stage report after detailed routing shows.

.. code-block:: text

   stage 2: worst setup 274.6 ps (g_dot.u_dot.half_low_q, g_dot.u_dot.half_high_q)
   stage 3: worst setup 298.1 ps (g_dot.u_dot.pair_q)
   stage 4: worst setup 328.1 ps (g_dot.u_dot.quad_q)
   stage 5: worst setup 359.8 ps (g_dot.u_dot.sum)
   stage 6: worst setup 306.9 ps (u_accumulate.acc)
   stage spread: 85.2 ps

The balance stage swaps LVT cells on the worst paths of the slowest stage to
their SLVT twins, which have the same footprint, so no wire moves. Each round
takes the 20 worst paths of that stage, and hold at FF is read after every
round. Eleven rounds swapped 350 cells (listed in ``reports/5_3_balance.rpt``)
and hold at FF stayed at 5.1 ps. The stage slacks before and after are given
in the following table.

======================== ============ ============
Stage                    Routed       Balanced
======================== ============ ============
Multiply, first stage    274.6 ps     308.0 ps
Multiply, second stage   298.1 ps     328.8 ps
Sum tree, first stage    328.1 ps     328.1 ps
Sum tree, second stage   359.8 ps     359.8 ps
Accumulate               306.9 ps     308.3 ps
Spread                   85.2 ps      51.8 ps
======================== ============ ============

The spread of 51.8 ps is the flow's figure on the detailed-route
parasitics. The project's own stage-balance script on the final database is
the check of record.

2. Sign-off
===========

The main figures of the sign-off run are given in the following table.

============================ =============== ============================
Figure                       Value           Limit
============================ =============== ============================
Setup slack, func SS         +152.7 ps       0
Hold slack, func FF          +5.1 ps         0
Clock arrival, SS (mean)     177.8 ps        200 ps in the tile (plan)
Clock skew, SS               52.6 ps         100 ps over all flip-flops
Clock slew                   34.2 ps         60 ps
Router and DRC violations    0, 0            0
Static IR drop               0.31%           0.8%
Power, workload              14.46 mW        recorded
Line and branch coverage     97.8%, 92.9%    90%
Mutants, all and control     30/30, 18/20    26/30, 14/20
Synthesized cells            25,700          50,000
Cell area                    4,343.6 um2     recorded
============================ =============== ============================

Both faults of the configuration were caught: the pin moved off the west
edge and two crossed scan chains.

3. Open
=======

* Hold at FF is 5.1 ps. Hold inside a block is expected to read 4 to 6 ps
  worse in flat timing, so the margin is thin. The flat timing run is the
  judge.
* The skew inside the tile rose from 26.8 ps (run tile-r1) to 52.6 ps with
  the clones, which leaves about 47 ps of the 100 ps flat skew limit to the
  top's tree.
* Two control mutants survive: the tile's registered reset stuck at one in
  ``feat_start_q`` and ``start_2_q``. The reset sweep added to
  ``test=reset_weight`` puts a reset at every edge around a window's start
  token and a block's end token, and checks the ports against the
  specification, but neither mutant changes what the ports show while the
  reset lasts the specification's minimum of 16 cycles. A reset shorter than
  the minimum has no outcome in the specification, so no test was written
  for it.

4. Run tile-r3: rebuild with the shared stage code
==================================================

The per-stage slack code, which stood in the clone stage, the placement
report and the stage report of every later stage, became one file
(``flow/common/stages.tcl``). The change reaches every tile stage, so the
tile was rebuilt from scan insertion to GDS by ``make tile-final`` at 8
threads (37.5 minutes) and signed off again with ``--record``:
``SIGNOFF PASS sct_tile: 27 passed``. Up to the global route the figures
were equal to those of tile-r2. The detailed route differs slightly, and the
balance stage then swapped 273 cells. The figures that moved are given in
the following table.

============================ =============== ===============
Figure                       tile-r2         tile-r3
============================ =============== ===============
Setup slack, func SS         +152.7 ps       +150.9 ps
Hold slack, func FF          +5.1 ps         +5.2 ps
Clock skew, SS               52.6 ps         52.2 ps
Stage spread, balanced       51.8 ps         49.5 ps
Cells swapped to SLVT        350             273
Power, workload              14.46 mW        14.45 mW
============================ =============== ===============

``make stage-balance`` on the final database and its SPEF reads a spread
of 49.5 ps (``STAGE BALANCE PASS``).
