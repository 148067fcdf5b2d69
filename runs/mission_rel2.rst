.. ============================================================================
.. mission_rel2.rst: stage balance, clone list and throughput
.. ============================================================================

=====================================================
Mission reports: stage balance, clones and throughput
=====================================================

The customer asks for three reports beside sign-off: the stage balance of
the tile's multiply-to-accumulate pipeline, the list of cloned registers,
and the sustained throughput. All three come from run rel-2, the release
run (``make signoff`` on a clean checkout, continued at commit 4adf5ff,
record top_rel2.rst), which rebuilt and signed off the tile.

1. Stage balance
================

``make stage-balance`` in run rel-2, on the routed tile with its own
parasitics, at SS with the propagated clock:

.. code-block:: text

   stage        flops  worst (ps)  endpoint
   multiply 1     768       308.0  g_dot[0].u_dot.half_high_q[1][34]$_DFF_P_/D
   multiply 2     272       328.8  g_dot[3].u_dot.pair_q[0][15]$_DFF_P_/D
   sum tree 1     144       328.1  g_dot[3].u_dot.quad_q[0][34]$_DFF_P_/D
   sum tree 2      76       359.8  g_dot[3].u_dot.sum[17]$_DFF_P_/D
   accumulate    1024       308.3  u_accumulate.acc[951]$_DFF_P_/D
   spread 51.8 ps, limit 60 ps; setup slack of the whole tile 152.7 ps
   STAGE BALANCE PASS

The spread is 51.8 ps against the limit of 60 ps (run rel-1: 51.9 ps). It is
measured on the tile alone. In flat timing the tile's flip-flops see the
top's clock, which moves every stage by the same tile pin arrival, so the
spread does not change there; flat timing was not read stage by stage.

2. Clone list
=============

The clone stage copies each select and feature register after placement, by
the location of its loads. The full list of run rel-2 is in
``runs/rel2_clone_list.txt``, the same line for line as run rel-1's: each
register with its loads, the setup slack at SS through its output before
cloning, the number of flip-flops after (the original and its clones), their
worst slack, and the loads of each. By group:

===================== ========= ================ ============= ==================== ===================
Register              Registers Loads, largest   Flops after   Worst slack before   Worst slack after
===================== ========= ================ ============= ==================== ===================
``feat_bank_q``       1         841              24            175.6 ps             327.1 ps
``slot_read_q``       8         128              64            200.8 ps             348.0 ps
``feat_data_q``       64        148              216           179.8 ps             224.8 ps
===================== ========= ================ ============= ==================== ===================

Those are the placed figures of the clone stage. The worst slack of the
pipeline stage that each group feeds, before and after, is at the end of
the list (stage 2 from 175.6 to 291.3 ps, stage 6 from 200.8 to
348.0 ps). The routed figures are those of section 1.

3. Sustained throughput
=======================

The testbench runs of the tile's sign-off in run rel-2 (``signoff run
signoff/sct_tile.toml``, bench at RTL level) gave:

================================================ ============= ===========
Figure (testbench run)                           Cycles a pair Requirement
================================================ ============= ===========
Full residency, compute phase (workload)         8.0000        8
Whole blocks, load and drain included (workload) 8.4453        recorded
One offset only (masks)                          13.3333       recorded
Two offsets (masks)                              8.0000        8
Sparse windows (sparse)                          53.7600       recorded
================================================ ============= ===========

A neighbour pair takes 8 cycles at full residency, which is 512 MACs a
cycle on 16 tiles. The workload run took 98,755 cycles. These are
cycle counts of the RTL, so they hold at any clock that the layout meets;
at the 1.0 GHz target, 8 cycles a pair is 125 million pairs a second.
