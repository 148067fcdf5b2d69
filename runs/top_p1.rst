.. ============================================================================
.. top_p1.rst: first placements of the top
.. ============================================================================

=====================================
Runs top-p1 and top-p2: top placement
=====================================

The top of commit fda4b58 was synthesized against views of the placed tile
and placed by its own stages: floorplan, grid, scan, global placement,
repair and detailed placement. Timing is at SS with the func constraints,
ideal clocks and placement parasitics.

The floorplan is given in the following table, from the floorplan report.

=========================== ========================
Item                        Value
=========================== ========================
Die                         503.8 x 387.5 um (1.30:1)
Tile pitch                  92.0 x 90.7 um
Channels between tiles      9.67 um and 8.37 um
Drain strip, north margin   20.5 um, 10.3 um
Own chains                  24, at most 366 flip-flops
=========================== ========================

Run top-p1 (the flow as it stood before commit f4c65a6) reached +13.8 ps of
setup slack and +17.8 ps of hold at placement, with 37,295 cells. A global
route for judgment then finished with congestion, and the timing with its
parasitics read -1,055 ps (``report_wns``), so the top is not closed at
placement once wires are counted.

Run top-p2 (commit 5514122, with placement regions for the row lanes and
views of the routed tile) read -843 ps at placement, with the worst paths
as follows:

.. code-block:: text

   Startpoint: u_drain.pipe_row_q[0][7]$_DFF_P_
   Endpoint: u_drain.g_column[3].collector_q[123]$_DFF_P_
     ... 21 buffers ...       2263.2   data arrival time
                            -1316.3   slack (VIOLATED)
   Startpoint: scan_in[14] (input port clocked by clk)
   Endpoint: tile[1].u_tile
                      -135.8  834.2   macro clock tree delay
                              -48.9   slack (VIOLATED)

The first is the drain's row select, one register that chooses among the
four tile rows for all four column collectors, 512 loads strung along the
drain strip. It needs a select register beside each column collector, which
is an RTL change of the drain. The second shows that a tile's inputs lose
the tile's own clock insertion (136 ps) until the top's clock tree is built
and balanced to it. Both stay open.

A global route for judgment, bounded at ten congestion iterations, gave the
overflow of the following table. Most of it lies over the tiles, where only
M7 runs north to south once M8 and M9 are kept for power, so the 8.37 um
horizontal lanes carry each row's feature and weight buses (about 200 nets)
with no help from above.

============================ ========== ==========================
Placement                    Overflow   WNS from the route estimate
============================ ========== ==========================
Without placement regions    16,335     -1,055 ps
With row-lane regions        21,789     -1,900 ps
============================ ========== ==========================

The regions made both the congestion and the drain select path worse, so
the next floorplan drops them and widens or rearranges the row lanes within
the 10 um channel rule.
