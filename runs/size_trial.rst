.. ============================================================================
.. size_trial.rst: channels per step from trial synthesis
.. ============================================================================

=====================================
Run size-1: channels per step
=====================================

The tile was synthesized with ``CHANNELS_PER_STEP`` at 8 (the plan) and at 4,
the two values within 4 to 8 that divide 64. The flow was the tile's ORFS
synthesis of commit 4d103dc (no adder map, ``-noabc``, LVT first, DFFHQx4
barred). The run at 4 used a scratch copy of the RTL with only the package
value changed.

The counts are given in the following table.

=================== ========== ================= ================= ===========
Channels per step   Cells      Area (um2)        Flip-flops        Throughput
=================== ========== ================= ================= ===========
8                   25,659     3,430.9           4,096             8 cycles a pair
4                   16,810     2,292.6           about 3,200       16 cycles a pair
=================== ========== ================= ================= ===========

Eight channels come nearest the planned 25,000 cells a tile and give the
required throughput, so ``CHANNELS_PER_STEP`` stays at 8. The top's own
logic hardly depends on the value (only the 8C-bit feature path does), and
came to 33,303 synthesized cells at 8 (commit fda4b58, ORFS synthesis of the
top with the tile as a black box). That is about twice the plan's 17,000.
Most of the excess is the drain (its 15-entry FIFO of 128-bit beats and the
row and column selects, sized by the rule that a start token never
overwrites an unread result) and the weight distribution's 512-bit
stages. It stays under the specification's 34,000 cells.
