.. ============================================================================
.. specification.rst: Hoya-SCT engine specification and physical plan
.. ============================================================================

==========================
Hoya-SCT specification
==========================

1. Design
=========

Hoya-SCT is an output-stationary sparse 3D convolution engine for a lidar
perception SoC. It is closed as one ASAP7 macro at 1.0 GHz at the SS corner
(0.63 V, 100 C). The macro holds 16 copies of one hardened tile (``sct_tile``)
and a top (``hoya_sct``) with eight SRAMs. Every tile port is registered on
both sides of the boundary, so the tile and the top are built and timed
separately and only the changed level is rebuilt.

There is one clock (``clk``) and one synchronous, active-low reset
(``rst_n``). The design has two modes: ``func`` (``clk`` at 1.0 ns) and
``shift`` (scan shift at 10 ns with ``scan_en`` high). The ports, packet
formats and the behaviour seen at the ports are given in the Hoya-SCT
interface document, which is the reference for verification. This document
gives the structure, the pipeline, the sizes and the physical plan.

The block has no coherence, memory-ordering or replay protocol as a main
job, so no protocol model is checked for it.

2. Operation
============

The host loads one block of up to 512 voxels, sorted by packed coordinate,
each with 64 INT8 channels and an output flag. Output voxels are taken in
order, eight at a time, as a window held in eight slots. For each window the
engine steps through the active kernel offsets k in ascending order, and for
each offset through the channel groups g of C input channels, with
C = ``CHANNELS_PER_STEP`` = 8. For each pair (k, g) the tiles hold one weight
set, and every hit of offset k (slot s has a neighbour at address a) is
issued once. Tile t owns output channels 4t to 4t+3, so one issue performs
16 x 4 x C = 512 multiply-accumulates.

A slot has at most one neighbour per offset, so a weight set has at most
eight hits. A tile's share of a weight set is 4 x C x 8 = 256 bits, which is
C beats of the 512-bit weight stream at 32 bits a tile. Every weight set
therefore takes at least C = 8 cycles, with eight hits or none. One neighbour
pair is 64 x 64 multiply-accumulates, so at full residency the engine
completes a pair every 64 / C = 8 cycles.

That rate holds from a block's first weight beat to its last when at least two
offsets are active and ``drain_ready`` is high. A window drains 16 x 8 = 128
beats, so with one active offset (64 cycles of compute a window) the window is
bound by its drain at 16 cycles a pair. The block load (five beats a voxel)
does not overlap the compute phase, because every SRAM entry stays live until
the block's last hit. For a 512-voxel block with a 6 x 6 x 6 output core this
gives about 8.4 cycles a pair over the whole block, load included.

Accumulators are INT32. The largest sum (27 x 64 x 128 x 128 = 28,311,552)
is below 2^31, so products sum exactly without saturation.

3. Units
========

The top holds the units of the following table. Their planned and
synthesized sizes are given in section 12.

==================== ==========================================================
Unit                 Function
==================== ==========================================================
``sct_ingest``       Stream parser, configuration, SRAM writes, status requests
``sct_window``       Output flags, next window's output addresses
``sct_finder``       Two search engines with the offsets' pointers, hit lists
``sct_sequencer``    Weight-set schedule, bank swaps, hit issue, start tokens,
                     drain start
``sct_broadcast``    Feature read select, ``feat_q``, row registers
``sct_weight_dist``  Weight port register and distribution to the tiles
``sct_drain``        Column collectors, output register, skid FIFO, status
                     beats
``sct_tile``         Input registers, two weight banks, 32 multipliers, four
                     sum trees, accumulators, drain buffer
==================== ==========================================================

3.1 Neighbour finder
--------------------

The finder keeps one pointer p_k (10 bits) per offset, with p_k = N as its
end state. For slot s it forms the target out[s] + (dx, dy, dz) field by
field, and a field that leaves its range has no neighbour. It advances p_k
while coord[p_k] < target and records a hit when they are equal. Translation
keeps the sorted order, so every pointer only moves forward through a block.

Each of the two search engines has its own copy of the coordinate list,
split into even and odd entries across two SRAMs, so one read returns the
pair of entries 2i and 2i+1 from the same word address of both SRAMs. The
entry at N and above is ignored, so stale entries of an earlier, larger
block never hit. The engines take the active offsets alternately in
ascending order, so every mask is split evenly and two active offsets run in
parallel.

An engine works through one list at a time, the eight slots of the window at
one offset. It forms the eight targets at once and keeps for each slot the
interval of entries in which the slot's result lies, the first entry at or
above the target from the offset's pointer on. Every pair read is compared
with all eight targets and narrows the interval of every slot that it falls
in. A slot has settled when its interval is empty, and it has a hit when the
entry at its result equals the target. The list ends when every slot has
settled. The pointer then moves to the result of the last live slot (one
that holds an output and whose target is in range), which is where a merge
through the list would stop, and is saved for the offset's
list of the next window. In a block's first window every pointer starts at
entry 0.

The reads of a list come in two parts. The engine first reads the pairs 0 to
4, 8, 16, 32, 64 and 128 past the pointer's pair, one a cycle, as long as an
open slot reaches past the next one. Targets within four pairs of the pointer
settle there, as in a merge, and every other slot is left within one of the
doubling steps. Then in each cycle the first open slot that no read in
flight can narrow takes a read at the middle of its interval. The SRAM data
is registered before the compare and the intervals after it, so no path runs
from the SRAM data to the next address, and a read narrows the intervals in
the third cycle after its address. Up to three reads for different slots are
in flight. Each read that a slot takes at least halves its interval, which
the first part leaves at most 254 entries wide, so a list takes at most 10
reads in its first part and 7 for each slot, whatever the spacing of its
targets. An unsorted block therefore ends as well.

The window unit holds the 512 output flags, written in address order during
the load, and finds the next window's output addresses by scanning 64-bit
chunks. Each engine reads the output coordinates of a window through its own
copy into its own registers, one even and one odd entry a cycle, so four
cycles for a window of consecutive addresses and at most eight. An engine
that has ended its lists of a window starts the next one while the other
engine still searches; the window unit offers the next window once both
engines have read the current one, so the engines are at most one window
apart. Each engine keeps two finished hit lists ahead of the sequencer, and
the sequencer takes the lists in offset order, the two engines in turn.

3.2 Sequencer
-------------

Weight set n loads into bank n mod 2 while the hits of set n-1 issue, one
issue cycle per slot, so the issue of a set and the load of the next run in
lockstep. After a block's last set, eight issue cycles without weight beats
issue its hits. A start token travels with the issue of slot 0 of every
window's first set. It copies every accumulator of the tiles into their drain
buffers and clears them in the cycle in which its own update is written. An
end-of-block token (start without a hit) follows the block's last set. Only a
token that follows a computed window starts a drain.

A token cannot be recalled, and ``drain_ready`` may fall after it is issued.
The sequencer therefore issues a token only when the free entries of the
drain FIFO cover every result beat that is still unread in the tiles' drain
buffers, so the copy can never overwrite an unread result.

4. Pipeline and latency
=======================

The hit path has the stages of the following table. Edges are counted from
the edge at which the feature SRAM address register is loaded.

===== ===== ===================================================================
Edge  Level Stage
===== ===== ===================================================================
0     top   Feature SRAM address and enable registered at the SRAM pins
1     top   SRAM read
2     top   Lane select beside each SRAM, SRAM select, ``feat_q``
3     top   Row registers, one group for each tile row
4     tile  Input registers (features, slot, bank, start)
5, 6  tile  Multiply, operands from the bank named by the hit
7, 8  tile  Sum trees
9     tile  Accumulate (read, add, write), start token copies and clears
===== ===== ===================================================================

The latency from the feature SRAM address to the accumulator update is
therefore 9 cycles, against the specification's limit of 11. It is the same
in every tile and is held by assertions in the top and in the tile.

The RTL is frozen at commit 1164a8e, which fixes this latency of 9 cycles.
The top's global and detailed routes called for no further RTL change
(runs top-g2 and top-r1).
A later RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

Edges 5 to 9 must end with worst setup slacks within 60 ps of each other at
SS. After detailed routing, the tile's balance stage swaps LVT cells on the
worst paths of the slowest of these stages to their SLVT twins, which keep
the footprint and the wires, until the spread is 50 ps or less. Hold at FF
is read after every round of swaps.

The weight path is timed by counting cycles. A weight beat and the hit that
issues with it reach the tile in the same number of edges (Dw = Df), so a bank
starts to shift only after the last hit of its old set has read it, and the
first hit of a new set never reads a bank that is still loading.

5. Memories
===========

The eight SRAMs are the platform's fakeram7 macros behind wrappers, as the
following table gives.

============================= ================= ==============================
Instances                     Macro             Use
============================= ================= ==============================
``u_feat_ram0`` to ``3``      fakeram7_256x256  Features, voxel a in SRAM
                                                a[8:7], two words a voxel
``u_coord_ram_a0``, ``a1``    fakeram7_256x32   Coordinate copy A, even and
                                                odd entries
``u_coord_ram_b0``, ``b1``    fakeram7_256x32   Coordinate copy B, even and
                                                odd entries
============================= ================= ==============================

Their Liberty is typical only (218 ps clock to output, 50 ps setup and hold)
and carries a 10% derate at sign-off, so every timing figure that rests on it
is an estimate. Their pins are all on one edge, which faces the logic that
uses them.

6. Reset
========

The reset is registered twice at the top and once more at each tile input.
The handshake registers (``vox_ready``, ``wgt_ready``, ``drain_valid``) take
the first stage and the rest of the top the second, so a port closes at the
edge at which the logic behind it enters reset, and reopens only after that
logic has left it. Only control state is reset. Data registers, weight banks,
accumulators and drain buffers are not, because every window's first token
clears the accumulators before they are used.

The minimum reset length is 16 cycles. It covers the three reset stages, the
hit pipeline from the address register to the accumulators (9 edges), and one
cycle of margin for the registers that carry the reset to the far tiles.

7. Scan and clock gating
========================

Every flip-flop is a scan flip-flop (SDFH, whose output inverts the chain).
Chains hold at most 400 flip-flops. The tile has 12 chains, declared as ports
in its RTL, for about 4,100 flip-flops with room for the clones. The top has
24 chains of its own beside the 16 x 12 tile chains, all on top ports, so
``scan_in`` and ``scan_out`` are 216 bits wide. Clock gates are ICG cells
behind a wrapper, with their test enable on ``scan_en``. The weight banks,
the accumulators, the drain buffers and the top's wide registers are gated.

8. Timing budgets
=================

The port budgets of the following table count from the clock arrival at
the register nearest the mean over the top's own registers, with the tiles
and SRAMs as views, and hold in ``func`` mode. The flat timing check
(``make flat-timing``) counts from the same registers. Every functional input
goes straight into a register near its pin, and every functional output
leaves a register. The tile chains' scan ports are the exception. Each
``scan_in`` bit of a tile chain runs from the north edge through buffered
wire to the chain's first flip-flop inside the tile, so the 400 ps budget
covers that wire and the tile's input buffering. Each ``scan_out`` bit of a
tile chain leaves an AND gate with ``scan_en`` in the top, which holds it
low in ``func`` mode.

============================= ========== =========== ============================
Ports                         Input (ps) Output (ps) Source
============================= ========== =========== ============================
``vox_*``                     450        450         Nearby voxelizer
``wgt_*``                     550        550         Weight buffer across the die
``drain_*``                   400        400         Post-processing
Other ports (``rst_n``, scan) 400        400         Chip defaults
All ports in ``shift``        3,000      3,000       Scan tester
============================= ========== =========== ============================

The tile's ports are register to register across the boundary. The top's row
registers stand in the channel below each tile row, up to about 100 um of
buffered wire from the far tile pin, and the column collectors stand in the
drain strip. The 1,000 ps cycle less 30 ps of uncertainty is split as 550 ps
for the top's side (clock to output, wire and repeaters) and 420 ps for the
tile's side (input buffering and setup). The tile is therefore constrained
with an input delay of 550 ps on every input and an output delay of 550 ps on
``drain_data``, which leaves the top 550 ps from the tile pin to its
collector.

The tile's timing model limits the transition at every data input to
300 ps, so the top's repair buffers each wire into a tile pin to that limit.
Inside the tile the first cell slows as its input edge slows, so the model's
setup checks are taken with a 300 ps edge at every input and its hold checks
with an ideal edge. Both are then bounds for any edge up to the limit. The
limit stays under the kit's 320 ps because the tile's own wire adds up to
0.6 ps before the first cell. A setup check at 300 ps is about 40 ps above
one at a fast edge at SS, which is the price of a scalar model.

The paths expected to limit the clock are:

* coordinate SRAM output to the merge compare and the next pointer, broken
  by a register after the SRAM output;
* feature SRAM to ``feat_q``, a 4-to-1 lane select beside each SRAM and a
  4-to-1 SRAM select;
* row register to the far tile input, about 300 um of wire from the west
  edge, buffered in the horizontal channels;
* ``feat_bank``, ``feat_slot`` and ``feat_data`` inside the tile, with fanouts
  of 256, 1,024 and 32, cloned after placement;
* the accumulate, an 8-to-1 read of 32 bits, a 32-bit add and a write select.

9. Floorplan
============

9.1 Tile
--------

The tile is square and routes on M1 to M6. Inputs are on the west edge with
the clock pin at its middle, and ``drain_data`` leaves on the south edge. Its
power grid has rails on M1 and M2 and straps on M5 and M6 every 5.4 um, and
the top reaches the M6 straps from above.

The core is sized from the cell area of the scan netlist at 58% starting
utilization, rounded up to whole rows of 0.27 um, with a margin of 1.08 um
on every side. The following table gives the outline of run rel-1.

============================== =====================
Item                           Value
============================== =====================
Cell area of the scan netlist  3,740.8 um2
Core side                      80.46 um (298 rows)
Die side                       82.62 um
============================== =====================

9.2 Top
-------

The top is about 1.3:1, wider than tall. The 16 tiles form a 4 x 4 array on
the east side (tile t = 4 x row + column, row 0 at the south), flush with the
east edge of the core. The tile pitch is the largest step on the tile's
placement grid that keeps every channel within 10 um, which leaves vertical
channels of 9.828 um and horizontal channels of 9.972 um. Below the array a
drain strip of 30 um holds the four column collectors, the drain FIFO and the
output register, and carries row 0's lane and the clock trunk east. The strip
was first 20 um, and its global route overflowed where row 0's lane met the
collectors and the FIFO (run top-p3). Each column collector is held to the
upper half of the strip under its own column, so that the column's 512 drain
wires come straight down over the tiles on M7, and the FIFO to the lower half
between the middles of the outer columns.

On the west side, behind a 10 um strip for the stream input registers, the
four feature SRAMs stand in a column, mirrored so that their pins face east.
The coordinate SRAMs stand in a second column 45 um east of the first, with
their pins facing west toward the finder between the two. The band of about
65 um between the coordinate SRAMs and the array holds the sequencer and the
distribution registers.

The die follows from the array, the drain strip and the aspect ratio. The
height is the sum of its parts, rounded up to whole rows, so the north margin
of 10 um grows to 10.26 um. The width is 1.3 times the height, with the west
edge of the array rounded up to the tile's placement grid. The following
table gives the outline of run rel-1 (aspect 1.3005:1).

===================================== =========== ===========
Item                                  Width (um)  Height (um)
===================================== =========== ===========
Tile                                  82.620      82.620
Tile pitch                            92.448      92.592
Tile array                            359.964     360.396
Drain strip                                       30.024
North margin                                      10.260
Core margin, each side                1.080       1.080
Die edge to the array (west)          162.864
Die                                   523.908     402.840
===================================== =========== ===========

The horizontal channels, the drain strip and a north margin have tapped
standard-cell rows for repeaters and each row's last distribution registers.
The vertical channels are too short for tapped rows and carry wires only.
Each tile row's feature and weight bus has its own lane, and climbs into the
vertical channel west of each tile for the last stretch. A 10 um channel has
about 117 usable M6 and 156 usable M4 tracks after the router's 0.25 derate.
The top routes signals on M1 to M7 and keeps M8 and M9 for its power grid.
With M7 as its highest layer, the global router gives M7 no capacity over
the tiles, so the flow names M8 as the highest layer and takes all of its
capacity, and the detailed router stops at M7.

10. Clock
=========

The clock enters on the south edge within 5 um of the southwest corner, and
a buffer stands at the pin. A trunk runs east along the drain strip and
north over tile column 1 to the distribution point in the middle channel,
where it feeds the tile H-tree and the register regions. The top's own
registers hang on trees balanced to the tiles' mean flip-flop arrival.
Flip-flops and clock buffers are LVT. The budget is 330 ps from the pin to
every tile clock pin and 200 ps inside the tile, against the specification's
limits of 600 ps insertion and 100 ps skew across all flip-flops at SS and
FF. The SRAM clock pins join the register tree.

The clock tree stage builds the tiles' tree by hand: BUFx12f trunk buffers
at the pin, at a quarter and half of the strip, at its end and in the
channel below the middle, then an H-tree of three levels whose branch
points fall in the horizontal channels, so every tile pin sees the same wire
length and buffer count. Eight leaf buffers drive two tile pins each. The
trunk, every level of the H-tree above the leaves and the hops to the
register regions are routed on M6 and M7 only, with double width and
spacing. The router holds a net to these layers only when it is marked as a
clock and drives no clock pin, so the port net is marked as a clock, and
the nets from the leaf buffers to the tile pins route on the signal layers.
The inner nets of the register trees whose pins lie within 50 um (half
perimeter) route on the signal layers too, since on M6 and M7 they
overflowed the global route around the array region's root (run top-t2)
and in the band's M7 strap columns (run top-t12); the longer ones stay on
M6 and M7, since on the signal layers their resistance put the latest
top flip-flop at 998 ps (run top-t15). Before the first route, every cell
with a pin on a net held to M6 and M7 stands clear of the M7 strap
columns by at least a gcell, since the router's two-dimensional pass
counts M3 and M5 there: run top-t16 left 21 gcells over on such runs
under straps, and run top-t18, with the cells moved, none. The detailed
route reports the wire length of each tree net by layer.

The tree builder then clocks the top's own registers and clock gates in
three regions (the west band, the drain strip and the channels), with the
tiles and SRAMs disconnected, and each SRAM gets a buffer beside its clock
pin, fed from the ungated register tree. Each region root that is early as
a whole gets BUFx12f stages, the tile tree's cell, and each register group
that is still early gets a chain of BUFx2, ending in a BUFx4f where the
chain drives the group's flops. The target is the tile pins' arrival plus
the middle of the tile view's clock tree path. The following table gives
the clock tree stage of run top-t5 at SS on placement estimates.

=============================== =======================
Figure                          Run top-t5, SS
=============================== =======================
Tile clock pins                 384.4 to 384.6 ps
Top's flip-flops                510.6 to 563.6 ps
All flip-flops, insertion       563.6 ps
All flip-flops, skew            67.4 ps
Trim buffers, root stages       431, 13
=============================== =======================

11. Power
=========

The top's grid has rails on M1 and M2 and straps on M5 and M6 every 10.8 um
in the standard-cell areas. M7, M8 and M9 carry straps over the whole die.
The M7 straps (0.544 um every 10.8 um) cross the M6 straps of every tile and
join them through vias. The M8 and M9 straps are 1.6 um wide and repeat
every 21.6 um for each rail, and M9 holds the macro's supply pins. Over each
SRAM, M5 straps every 2.16 um pick up the macro's M4 supply bars and reach
the M6 straps. The SRAM grid's halo is half a row above and below each
macro, so that the core straps between two SRAMs reach the rail of the first
row beside each. The tile's own grid is described in section 9.1.

The static drop budget of 3% per rail is shared as 0.8% in the tile and 2.2%
at the top, because the drops of the two levels add. The SRAMs are taken at
6 mW (256x256) and 2 mW (256x32).

The macro is fed from a bump array in which each rail has a bump every 40 um
in x and y, the two rails offset by 20 um in both, so that VDD and VSS
alternate. The VDD array starts 12 um and the VSS array 32 um from the west
and south edges. Each bump lands on the nearest M9 strap of its rail and
feeds it at four points 4 um apart under its 16 um pad. The 523.9 x 402.8 um
die takes 130 bumps of each rail. These points are the sources of the
sign-off's static IR-drop analysis (``make power-sources`` writes them). In
run rel-1 the VSS array started 40 um from the edges and had 108 bumps.

The sign-off of each level in run rel-1 gives the power and the worst static
drop of the following table, with the activity of the sustained workload.
The top's figures rest on the SRAMs' assumed power and typical-only model, so
they are estimates.

========== ============ ======================= ===========
Level      Power (mW)   Worst drop              Budget
========== ============ ======================= ===========
sct_tile   14.5         0.31%                   0.8%
hoya_sct   314.7        4.63% VDD, 7.71% VSS    2.2%
========== ============ ======================= ===========

The top's power includes 286.0 mW in the tiles and SRAMs. Its worst drop lies
at the root buffers of the weight distribution's gated clocks, side by side
at the west edge, and the top's share of the budget is not met.

12. Size
========

12.1 Tile
---------

``CHANNELS_PER_STEP`` sets the tile's size and the throughput. The plan set
it to 8, and trial synthesis kept it there (run size-1). The tile's
synthesis in run rel-1 gives 25,700 cells against the estimate of 25,000 and
the specification's limit of 50,000.

12.2 Top
--------

The top's own logic was estimated at 17,000 cells. The flow's flat synthesis
of the top (``make hoya_sct-synth``, with the tile and the SRAMs as black
boxes) reports 33,250 cells in run rel-1 (commit 950f553). That count
includes the 24 macro instances (16 tiles and 8 SRAMs), so the top has 33,226
standard cells against the specification's limit of 34,000. Of these, 8,774
are flip-flops and 6,620 inverters. The only flip-flop in use (DFFHQNx1) has
an inverted output, so a plain register takes an inverter as well, as in the
weight distribution below.

To split the count by unit, the same synthesis was run with its hierarchy
kept. ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0`` were added
to make's command line, and every other setting was the flow's, with the
tile's SS view of run rel-1. The RTL was that of commit 55c6b45, which is the
frozen RTL of commit 1164a8e. The flat synthesis of the same checkout gave
the same statistics as run rel-1. ``scripts/unit_cells.py`` reads the
statistics report of the hierarchical synthesis and sums every instance of
each module. A unit's figures leave out its sub-units, and every clock gate
is counted under ``sct_clock_gate``. The following table gives the result.

====================== ========= ======== ====== ========== ====================================
Unit                   Instances Estimate Cells  Flip-flops Reason
====================== ========= ======== ====== ========== ====================================
``hoya_sct``           1                  83     0          Coordinate SRAM address selects
                                                            between load and finder, buffers
                                                            where one signal drives several
                                                            ports
``sct_reset``          1                  4      2          Two reset stages
``sct_ingest``         1         2,000    1,886  641        As planned. The port register and
                                                            two 128-bit write registers of the
                                                            feature SRAMs
``sct_window``         1         2,500    2,715  693        As planned. 512 output flags, the
                                                            64-bit chunk select and the
                                                            lowest-set-bit tree
``sct_finder``         1         5,000    1,582  415        Eight 32-bit output coordinates,
                                                            the hit-list head and the SRAM
                                                            address selects. The estimate
                                                            covers the next two rows too,
                                                            9,101 cells with this one
``sct_finder_engine``  2                  6,543  967        Each engine has 14 or 13 saved
                                                            pointers with their read select,
                                                            an 8-to-1 select of output
                                                            coordinates, adders for three
                                                            target fields, four 32-bit compares
                                                            and four searches of the 27-bit
                                                            offset mask
``sct_finder_fifo``    2                  976    360        Two 89-bit entries for each hit
                                                            list
``sct_sequencer``      1         1,500    577    106        Counters and the hit addresses of
                                                            the set being issued. The hit lists
                                                            are held in the finder
``sct_broadcast``      1         1,500    2,715  365        The 16-to-1 select of 64-bit lanes
                                                            ahead of ``feat_q``, then five
                                                            64-bit registers
``sct_weight_dist``    1         2,500    5,156  2,572      Port register, three 512-bit stages
                                                            that keep the weight delay equal to
                                                            the hit delay, and four 128-bit row
                                                            registers. Every flip-flop of this
                                                            plain pipeline takes an inverter
``sct_drain``          1         2,000    12,039 2,670      Skid FIFO of 15 beats of 130 bits
                                                            with its 15-to-1 read select, and
                                                            four 128-bit collectors with 4-to-1
                                                            row selects. The FIFO must hold
                                                            every beat still unread when a
                                                            token leaves (section 3.2)
``sct_clock_gate``     110                110    0          One ICG cell each
``sct_coord_ram``      4                  0      0          One fakeram7_256x32 macro each
``sct_feat_ram``       4                  0      0          One fakeram7_256x256 macro each
``sct_check_enable``   4                  0      0          Drives assertions only, so
                                                            synthesis removes it
Total                            17,000   34,386 8,791
====================== ========= ======== ====== ========== ====================================

The units add up to 34,386 standard cells, 1,160 (3.5%) more than the flat
synthesis. Of the difference, 1,128 cells are inverters. Each kept module is
mapped on its own, so an inversion that crosses a module port keeps its
inverter, where the flat synthesis absorbs it into the gate on the other
side. The flat synthesis also has 17 fewer flip-flops, because it merges
registers of two instances that hold the same value, such as the first
active offset that both finder engines register. The split by unit is therefore a close guide, and only the flat
count is held to the limit. ``sct_pkg`` holds parameters only.

12.3 Outline
------------

The outline goals of the specification and the outlines of run rel-1 are
given in the following table.

========== ===================== ============= ================ ==========
Level      Die area goal (um2)   As built      Aspect goal      As built
========== ===================== ============= ================ ==========
sct_tile   at most 6,850         6,826.1       0.995 to 1.005   1.000
hoya_sct   at most 215,000       211,051.1     1.25 to 1.35     1.3005
========== ===================== ============= ================ ==========

The tile's core grows in whole rows, and the goal allows no more than the
present 298. These hold at most 3,754.8 um2 of scan-netlist cells at 58%
utilization, which is 14 um2 (0.4%) more than the tile has now. A tile that
grows beyond that takes a 299th row, and its die of 6,870.8 um2 misses the
goal. The top's outline follows the tile's, and its area goal leaves 1.9%.

13. Verification
================

The self-checking testbench is written from the interface document and
checks every drain beat against the reference model. Its runs are listed in
the design review table beside the cases they cover. The sustained workload
(a 6 x 6 x 6 output core inside an 8 x 8 x 8 block, two blocks) gives the
throughput figures and the activity for power.

13.1 Scan shift simulation
--------------------------

The scan shift simulation (``make scan-sim``) runs the netlist of a level in
Icarus Verilog with a 10 ns clock, ``scan_en`` high, ``rst_n`` high and the
functional inputs low. Every chain is driven at once with its own
pseudo-random sequence, and each ``scan_out`` bit is compared with the
sequence on its own ``scan_in`` bit. The length and the inversion of each
chain are counted in the netlist from ``scan_out`` back through buffers,
inverters and scan flip-flops to ``scan_in``. At the end of each tile chain
the trace passes the AND with ``scan_en``, whose other input must come from
the ``scan_en`` port through buffers alone. At the top the 16 tile
instances are simulated with the tile's netlist, and the SRAMs are off the
chains. The reset is synchronous and reaches a flip-flop only through D,
which ``scan_en`` deselects, so it does not disturb the shift.

Cell models are generated at run time from the platform's TT Liberty by
Yosys. The clock gates use the behavioural ICG model of the repository for
each drive strength. A chain passes when it meets the rules of the following
table.

========= ==================================================================
Rule      Requirement
========= ==================================================================
Source    ``scan_out[k]`` is reached from ``scan_in[k]`` and no other input
Length    At most 400 flip-flops, the same in the netlist and in simulation
Data      Each bit after the chain has filled is the input bit, inverted
          when the chain holds an odd number of flip-flops
Known     No X or Z after the chain has filled
========= ==================================================================

A level passes when every chain passes, each scan flip-flop lies on one
chain, and the netlist holds no other flip-flop or latch. The simulation has
zero delay, so hold in shift mode is left to the shift-mode timing of the
sign-off.

13.2 Mutants and coverage
-------------------------

``make test`` runs the sign-off's bench, mutant and coverage checks on the
RTL of both levels. The tile's mutants are drawn in its RTL and run in the
top's testbench, which reaches the tile only through the top. Coverage
excludes the clear of the enable check's counter in ``sct_check_enable``,
which only a reset shorter than four edges reaches, with its reason in the
sign-off configuration (2 of 36 points in the tile, 2 of 457 in the top at
commit 210e00e). The ``default`` arm of the finder engine's state decode is
the one point of the top left uncovered, since the state register only
takes its five named values.

Two control mutants of the tile survive and stay listed. Both hold the
tile's registered reset (``rst_n_q``) inactive, one in ``feat_start_q`` and
one in ``start_2_q``. No input at the macro's ports tells either from the
design. The tile's ``feat_start`` comes from the broadcast's ``row_start``
register, which the top's core reset clears one edge before the tile's own
reset stage takes effect and holds clear until one edge after it is
released. Without its reset, ``feat_start_q`` therefore still loads zero at
every edge of the tile's reset, and ``start_2_q`` loads ``feat_start_q``,
which is zero from the second edge of the reset on. The minimum reset of 16
cycles gives at least 16 such edges. The mutant check takes the tile alone
with free inputs, where a reset of one edge with ``feat_start`` high shows
both mutants. This argument is a reading of the RTL, and no formal proof of
it has been run.

Five mutants of the finder engine survived the check at 35d556a. The one
that takes slot 5's low bound in engine 1 without its maximum is caught by
``held_low_4_13``, whose list it stretches from 54 to 73 cycles, and four
survive and stay listed. Three of them, all in engine 1, change only which
reads a search sends and when, never what a read does to the slots'
intervals. One inverts the walk's test for an open slot, so the list of a
full window walks no step and only halves intervals, and a list with a slot
that is not live walks every step that lies within the block. The other two
alter the test whether the read just sent narrows a slot, one holding its
upper term true for slot 6 and one inverting its lower term for slot 5.
Hits, pointers and the end of every list are therefore unchanged, and only
the number of cycles that a list searches differs. The interface fixes that
number only through the full rate, where engine 1's first list of a block
has the least time: 71 cycles of search when engine 0's first list takes its
shortest, 7 cycles. A list of 72 cycles was seen to miss a weight beat. A
copy of the model's ``search_cycles`` with each change, climbed from at
least 24 seeded placements of eight targets, gave at most 62, 65 and 70
cycles (65 without a change), and the RTL with each change matched the copy
cycle for cycle on the longest of them.

The fourth survivor holds engine 0's read request high during the search, so
pair 0 is read in every cycle in which the engine neither walks nor finds an
open slot. On a sorted block this read changes nothing. Where the list
starts at entry 2 or above, both entries of pair 0 lie before the start and
below every target and every slot's low bound, so the read moves no bound
and blocks no slot. Where it starts at entry 0 or 1, the walk's first read,
sent in the list's first cycle, is pair 0 itself, and a repeated read
applies the same maximum and minimum again. Until that first read lands in
the fourth cycle it blocks the same slots as any repeat, and after it no
open slot holds entry 0 or 1. The lists, their hits and their timing are the
same, and only the read enable of the coordinate SRAM differs. On a block
that is not sorted the repeated reads can change hits, whose sums are then
undefined, and every list still ends, since the repeated reads only narrow
intervals. This argument is a reading of the RTL, and no formal proof of it
has been run.

The testbench checks at every falling clock edge that ``scan_out[191:0]``
are low while ``scan_en`` is low. In RTL the tile drives its chain ends low,
so the check can only fail with the tile simulated as gates. It was seen to
fail with the AND removed (``tests/cases/scan_out_ungated.patch``) and the
testbench built with the routed tile netlist of run rel-1 in every tile.
The testbench never raises ``scan_en``, so the chain data in shift mode is
checked by the scan shift simulation alone.

13.3 Four-state reset simulation
--------------------------------

The four-state reset simulation (``make reset-sim``) runs the RTL of the top
in Icarus Verilog, in which every register starts at X. ``rst_n`` is held
low for 16 edges, the minimum reset length, with ``clk`` at 1.0 ns, the
valid inputs low, the data inputs zero, ``drain_ready`` high and ``scan_en``
low. In each of the 200 cycles after the first edge at which ``rst_n`` is
sampled high, the signals of the following table must be neither X nor Z.

=========================================== ================================
Signals                                     Checked
=========================================== ================================
``vox_ready``, ``wgt_ready``,               Every cycle
``drain_valid``, ``drain_last``,
``drain_status``
``drain_data``                              While ``drain_valid`` is high
Registers with a reset in the top's units   Every cycle
and in each of the 16 tiles
=========================================== ================================

Icarus reads the RTL unchanged. The SRAM models are used without their
specify blocks, which Icarus cannot parse.
