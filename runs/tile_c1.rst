.. ============================================================================
.. tile_c1.rst: select and feature registers cloned from placed timing
.. ============================================================================

==========================================
Run tile-c1: register clones
==========================================

The clone stage (``flow/sct_tile/clone.tcl``, commit f4c65a6) was run on the
placed tile of run tile-p1. It splits the loads of the weight-bank select
(``feat_bank_q``), the slot selects (``slot_read_q``) and the feature
broadcast registers (``feat_data_q``) into clusters by location, and drives
each cluster from its own copy of the register, placed at the cluster's
centre and put into the scan chain right after its original. The old buffer
trees are removed, and repair and legalization follow.

The clone list is given in the following table, abridged. The full list of
73 registers is written to ``reports/3_5_clone.rpt`` by every run. Loads
count every end load, behind the old buffer tree too.

====================== ======= =========== ======= =========== ===========
Register               Loads   Slack (ps)  Copies  Loads each  Slack after
====================== ======= =========== ======= =========== ===========
``feat_bank_q``        883     189.5       24      36 to 37    308.7
``slot_read_q[0..7]``  128     183.1-224.2 8       16          295.9-320.7
``feat_data_q[0..63]`` 36-141  160.4-385.9 2 to 6  18 to 30    238.5-447.3
====================== ======= =========== ======= =========== ===========

The worst setup slack of each stage at placement, before and after, is given
in the following table.

===== ============ ============
Stage Before (ps)  After (ps)
===== ============ ============
2     189.5        276.4
3     337.6        337.6
4     339.3        339.3
5     339.9        339.9
6     183.1        295.9
===== ============ ============

The spread fell from 156.7 to 63.5 ps, 3.5 ps over the specification's 60 ps.
Stage 2 is now limited by the Booth encoder gates that follow
``feat_data_q[27]``, which feed all four output channels. Upsizing or
cloning those gates is the next step. The copies are SDFHx4 cells, because
with SDFHx1 stages 2 and 6 reached only 202 and 176 ps. The longest chain
holds 398 flip-flops after the copies, against 400.
