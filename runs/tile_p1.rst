.. ============================================================================
.. tile_p1.rst: first placement of the tile
.. ============================================================================

==================================
Run tile-p1: tile placement
==================================

The tile of commit 4d103dc was taken through ``make tile-place`` at 8
threads: synthesis, scan swap, floorplan, pins, grid, global placement,
chain stitching, repair and detailed placement. Timing is at SS with the
func constraints, ideal clock and placement parasitics, scan flip-flops in.

The results are given in the following table.

======================== ===============================
Item                     Value
======================== ===============================
Synthesized cells        25,659 (4,096 flip-flops, 18 clock gates)
Die, core                82.35 um, 80.19 um square
Starting utilization     58.0%
Placed utilization       57.6% (3,702 um2)
SLVT share               13.6% of cells
Chains                   12, of 341 or 342 flip-flops
Setup WNS, TNS           +160.4 ps, 0
Hold WNS                 +7.1 ps
Runtime                  2 min 31 s
======================== ===============================

The worst setup slack of each multiply-to-accumulate stage is given in the
following table, from the placement report.

===== ================================= ===============
Stage Registers                         Worst slack (ps)
===== ================================= ===============
2     ``half_low_q``, ``half_high_q``   189.5
3     ``pair_q``                        337.6
4     ``quad_q``                        339.3
5     ``sum``                           339.9
6     ``u_accumulate.acc``              183.1
===== ================================= ===============

The spread is 157 ps, against the specification's 60 ps, so stage balance
is open. Stage 2 starts at ``feat_bank_q`` (fanout 256) through the bank
select, and stage 6 at the slot select through buffers of fanout 7, 29 and
16. These are the select registers that the specification clones from
placed timing, which is the next step.

An earlier synthesis with the platform's full-adder map and Yosys's own ABC
pass gave -371.7 ps and a TNS of -82,342 ps at placement, because the
32-bit accumulate became a ripple chain. The adder map was therefore left
empty and ABC maps the adders.

Not run at this stage: clock tree, routing, IR drop, sign-off.
