.. ============================================================================
.. tile_r1.rst: first routed tile and its whole sign-off run
.. ============================================================================

=========================================
Run tile-r1: routed tile and sign-off
=========================================

The tile RTL of commit 4d103dc was taken from placement through the clock
tree, global and detailed routing, the final database and the GDS, with the
back-end stages as first committed in f4c65a6 but before the clone stage was
put ahead of the clock tree. The whole sign-off run of the tile was then made
on that layout (``signoff run signoff/sct_tile.toml``).

The main figures are given in the following table, as the sign-off run
reported them.

============================ =============== ============================
Figure                       Value           Limit
============================ =============== ============================
Setup slack, func SS         +138.9 ps       0
Hold slack, func FF          +5.7 ps         0
Clock arrival, SS (mean)     174.5 ps        200 ps in the tile (plan)
Clock skew, SS               26.8 ps         100 ps over all flip-flops
Clock slew at registers, TT  29.1 ps         60 ps
Router violations            0               0
DRC violations               0               0
Static IR drop               0.35%           0.8%
Power, workload              13.36 mW        recorded
Line and branch coverage     100%, 100%      90%
Mutants, all and control     30/30, 18/20    26/30, 14/20
Logic cells                  24,156          50,000
============================ =============== ============================

Every check passed but two:

* ``gatesim`` failed in every run from every start. The tile's netlist was
  not at fault: the drain's FIFO assertion, in the top's RTL around it, fired
  at the first clock edge, because gate-level runs start from random
  register states and the assertion was enabled by a reset register that
  was itself still random. Every assertion is now enabled only after four
  reset cycles in a row (``sct_check_enable``). With that change alone,
  ``signoff run --only gatesim`` passed 24 of 24 runs on the same netlist
  (run gate-1).
* ``record`` had no row in the run table, because no run was recorded yet.

Stage balance, measured by the flow's own report on the routed tile, was
open: stages 2 to 6 ended at +138.9, +320.5, +326.9, +331.4 and +153.1 ps,
a spread of 192.6 ps against 60 ps. The clone stage (run tile-c1) is the
fix that followed.

Two control mutants survived, both the tile's registered reset stuck at one
(``rst_n_q`` in the input registers and in ``start_2_q``). The bars allow
for them, and a better test is open: it needs a start token in flight when a
reset arrives, seen at the drain after the reset.
