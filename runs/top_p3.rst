.. ============================================================================
.. top_p3.rst: top placement, drain strip and routing layers
.. ============================================================================

==============================================
Runs top-p3 to top-p7: top placement closed
==============================================

The top was synthesized against the views of the routed tile and placed by
its own stages, with the global route of ``make hoya_sct-congestion`` for
judgment (ten congestion iterations). Runs top-p3 to top-p5 were made with
intermediate versions of the placement scripts, which were not committed on
their own, and top-p6 with the committed ones. Timing is at SS with the func
constraints, ideal clocks and placement parasitics. Overflow is the sum over
the congestion report of that route.

1. Results
==========

The runs are compared in the following table.

====== ===================================================== ========= ========= ==========
Run    Change                                                Placed    Overflow  WNS at GR
====== ===================================================== ========= ========= ==========
top-p3 Row select per column collector, one drain region     -131.7 ps 82,800    -845.7 ps
top-p4 Same placement, M8 named as the highest GR layer      -131.7 ps 76,988    -980.8 ps
top-p5 Collectors under their columns, setup repair          -64.5 ps  44,315    -1,231 ps
top-p6 Gate cones join the regions, 30 um drain strip        +15.6 ps  3,449     -1,158 ps
top-p7 Tile rows off the row grid, 9.97 um lanes             +14.6 ps  1,497     -1,051 ps
====== ===================================================== ========= ========= ==========

2. Causes and fixes
===================

**The row select.** Run top-p2 had shown the drain's row select as one
register driving 512 collector loads along the strip. Each column collector
now keeps its own copy (``rtl/sct_drain.sv``), and the path left the top
ten.

**M7 over the tiles.** In top-p3 almost no route used M7, and the global
router's resource table gave M7 about as many tracks as M3, which the tiles
block:

.. code-block:: text

   M3         Vertical      3620725       2698760          25.46%
   M7         Vertical      2154447       1454781          32.48%

With M8 named as the highest routing layer, M7 had 3,274,995 tracks and M8
3,621,760. The global router therefore gives the highest routing layer no
capacity over a macro whose obstructions end one layer below it. Every stage
that routes globally now names M2 to M8 and sets the adjustment of M8 to
1.0, so that M8 carries nothing, and the detailed router stops at M7.

**The drain logic in the west.** The inclusive region held only the drain's
flip-flops, because synthesis is flat and the gates lose their unit's name.
The FIFO's write and read multiplexers stayed near the west band, and the
2,048 drain wires and the FIFO's data crossed tile 0, where no horizontal
layer is free (the horizontal overflow over tile 0 in top-p3 and top-p5).
The gates of each region's input cones, back to other flip-flops, ports and
macros, now join the region: 7,437 cells for the FIFO and reader, about
1,100 for each column collector.

**The drain strip.** At 20 um the strip carried row 0's lane, the collectors
and the FIFO, and its horizontal overflow was the largest in top-p5. It is
now 30 um. The FIFO and the reader take its lower half between the middles
of the outer columns, and each collector the upper half under its own
column. The die grew to 518.3 x 398.5 um (1.30:1).

**Setup repair at placement.** ``repair_timing`` now follows electrical
repair in the resize stage, which sized the drain FIFO's read pointer tree
and the finder's selects.

**The lanes.** The tile's vertical step in the top was the least common
multiple of the row height and the M4 pitch of its pins, 2.16 um, which left
8.1 um between tile rows under the 10 um rule. The tile needs no row
alignment, since its rails are its own, so its step is now the M4 pitch
alone, and the lanes are 9.97 um wide (die 523.9 x 402.8 um). Overflow fell
from 3,449 to 1,497.

3. Open
=======

The remaining overflow of top-p7 lies where the lane between tile rows 0
and 1 meets the west edge of the array, mostly on M6. The nets there are
the drain wires of tiles 4 and 7 (rows 1, columns 0 and 3), which the
router takes west through the lane and down the band instead of over
tile 0 on M7, and row 1's weight registers. The worst paths at the global-route estimate are
nets from the row registers to far tiles before any repair on global-route
parasitics, such as this one (the last buffer drives 108 fF):

.. code-block:: text

     1  108.0  153.2   53.8  191.9 ^ place18430/Y (BUFx3_ASAP7_75t_L)
              2565.3  859.2 1051.1 ^ tile[7].u_tile/wgt_data[24] (sct_tile)
                            -190.2   slack (VIOLATED)

With ideal clocks the timer takes the tile's internal clock insertion
(111.9 ps) off every path into a tile, since the tile's flip-flops are then
taken to be clocked at time zero. That credit returns with the top's clock
tree.
