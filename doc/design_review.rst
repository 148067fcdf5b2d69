.. ============================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ============================================================================

=========================
Hoya-SCT design review
=========================

1. Review of the plan
=====================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards. The faults that could be shown
with a failing case are listed in the following table with the fix now in the
specification and the test or run that covers each. A testbench run is named
by its plusargs.

====== ======== ============================================ ============================================ ========================================
No.    Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ========================================
DR-1   high     A 9-bit merge pointer wraps at N = 512 and   10-bit pointers and voxel count, p = N is    ``test=limits``: N = 512 with forward
                loops, and with N = 300 after a 512-voxel    the end state, the second entry of a pair is offsets off the end, N = 300 after a
                block it walks into stale entries.           ignored at p + 1 = N, sizes outside 1 to 512 512-voxel block, sizes 0 and 513
                                                             are rejected.
DR-2   high     Only a start token copies the accumulators,  End-of-block token, a drain only after a     ``test=limits``, ``test=errors``: one
                so a block's last window never drains, and   computed window, empty mask rejected,        block layer, partial last window, empty
                the first token after reset drains garbage.  ``drain_last`` on each window's last beat.   mask, first block after reset
DR-3   medium   With two active offsets a window computes in Token issued early, with drain FIFO space    ``test=masks`` figures,
                128 cycles and drains 128 beats, and a start reserved for the beats still unread (see     ``test=drain_stall``
                rule that waits for an empty drain buffer    R2-2). One pair every 8 cycles needs at
                gives 137 cycles.                            least two active offsets.
DR-4   low      The block load cannot overlap compute, so    Throughput is defined over the compute       ``test=workload`` prints both figures
                whole blocks give about 8.4 cycles a pair.   phase, and the whole-block figure is
                                                             reported beside it.
DR-5   low      The feature read selects one of 16 lanes,    Lane select beside each SRAM and SRAM select Placed timing of the read path at SS
                and the farthest SRAM output crosses about   at ``feat_q``.                               (run records)
                250 um.
DR-6   medium   Without packet marks, a reset of the engine  ``vox_last`` and ``wgt_last`` mark packets   ``test=reset_voxel``,
                alone in mid packet misaligns every later    and are checked. The drop-to-next-last rule  ``test=reset_weight``
                header or weight set.                        was replaced after R2-1.
DR-7   medium   With one reset stage ``vox_ready`` is still  Two reset stages: handshake registers on the ``test=reset_voxel``,
                high when the logic enters reset, so a beat  first, the logic on the second.              ``test=reset_weight``,
                is accepted and dropped.                                                                  ``test=reset_drain``,
                                                                                                          ``test=reset_random``
DR-8   high     Far-tile buses of about 300 um had no legal  Tapped rows in the horizontal channels, the  Top placement and global route: lanes of
                site for a repeater, and unbuffered M4 gives drain strip and a north margin, one lane per 9.97 um, placed setup +14.6 ps, overflow
                about 340 ps of slew against 320 ps.         tile row.                                    1,497 at the lanes' west mouth (run
                                                                                                          top-p7). Routed from a clean checkout,
                                                                                                          no global-route overflow (run rel-1);
                                                                                                          64 pins over the slew limit at SS stay
                                                                                                          open (run rel-6).
DR-9   medium   About 4,060 flip-flops a tile fill 10 chains 12 chains a tile, fixed from the first       Scan shift simulation: the routed tile's
                beyond 400 each.                             synthesized flop count.                      12 chains hold 341 to 394 flip-flops
                                                                                                          (run tile-r2), and all 216 chains of the
                                                                                                          routed top pass, its own 24 at most 382
                                                                                                          (run rel-6)
DR-10  medium   A 150 ps tile tree is not reachable, RVT     330 ps top and 200 ps tile, LVT first, the   Flat clock script on the tile alone:
                puts the far tile at about 633 ps, and       layers' own clock RC, structural balance.    189.1 ps insertion and 52.5 ps skew at
                padded branches drift about 60 ps at FF.                                                  SS, 123.3 ps and 39.9 ps at FF (run
                                                                                                          tile-r2). On the routed macro 588.2 ps
                                                                                                          and 117.5 ps at SS (run rel-6), the
                                                                                                          skew over the plan's 100, the latest the
                                                                                                          weight distribution's row registers.
====== ======== ============================================ ============================================ ========================================

2. Second review of the plan
============================

A second reading of the plan found the cases of the following table. Each
was taken into the specification and the test plan.

====== ======== ============================================ ============================================ ========================================
No.    Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ========================================
R2-1   high     Dropping every beat up to the next last beat ``vox_last`` and ``wgt_last`` only check     ``test=reset_voxel``,
                after a reset loses the first mask packet    framing. After a reset the engine takes the  ``test=reset_weight``
                and a whole weight sequence when the streams next beat as a packet start, and the senders
                were idle, so the window waits for ever.     restart at a packet boundary with the
                                                             configuration, the block and its weights.
R2-2   high     With two offsets a token issued ahead of the Drain FIFO sized for every beat unread when  ``test=drain_stall``
                drain's last read cannot be recalled if      a token issues, and a token only when the
                ``drain_ready`` then falls, so the copy      free entries cover them.
                overwrites unread results.
R2-3   medium   A mask or size packet sent right after a     Pending and active configuration, copied     ``test=limits``: mask sent right after a
                block's last voxel changes the block in      when the next block's first voxel packet is  block's last voxel
                progress.                                    accepted, and ``vox_ready`` low during the
                                                             compute phase.
====== ======== ============================================ ============================================ ========================================
