.. ============================================================================
.. interface.rst: ports, packets and registers of Hoya-SCT
.. ============================================================================

=======================
Hoya-SCT interface
=======================

1. Overview
===========

Hoya-SCT computes one layer of a sparse 3D convolution over blocks of up to
512 voxels. The host loads a block on the voxel stream, the chip's weight
buffer sends the weights of every output window on the weight stream, and the
engine returns the INT32 sums of each output voxel on the drain stream. All
three streams are valid/ready interfaces on the one clock ``clk``. This
document gives everything that is seen at the ports, and is complete enough
to verify the engine from.

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are high. A sender holds valid and its data stable until the transfer.
``vox_ready``, ``wgt_ready`` and ``drain_valid`` leave registers, so a port's
ready never depends on the same cycle's valid.

2. Ports
========

The top-level ports are listed in the following table. Inputs and outputs are
timed from the clock as the specification states.

============== ===== ===== ======================================================
Port           Dir   Width Function
============== ===== ===== ======================================================
clk            in    1     Clock, 1.0 GHz in functional mode
rst_n          in    1     Synchronous reset, active low
vox_valid      in    1     Voxel stream beat valid
vox_ready      out   1     Voxel stream beat accepted
vox_data       in    128   Voxel stream beat
vox_last       in    1     Last beat of a voxel stream packet
wgt_valid      in    1     Weight stream beat valid
wgt_ready      out   1     Weight stream beat accepted
wgt_data       in    512   Weight stream beat
wgt_last       in    1     Last beat of one window's weight sequence
drain_valid    out   1     Drain stream beat valid
drain_ready    in    1     Drain stream beat accepted
drain_data     out   128   Drain stream beat
drain_last     out   1     Last beat of a window, or a status beat
drain_status   out   1     The beat is a status word
scan_en        in    1     Scan shift enable, low in functional mode
scan_in        in    216   Scan chain inputs
scan_out       out   216   Scan chain outputs
============== ===== ===== ======================================================

``scan_en`` must be held low in functional operation. The outputs of the
tile chains (``scan_out[191:0]``) are the chain ends ANDed with ``scan_en``,
so they are low whenever ``scan_en`` is low. The top's own chains
(``scan_out[215:192]``) leave their last flip-flop directly. The scan chains
are described in the specification.

3. Data formats
===============

3.1 Coordinates
---------------

A voxel coordinate is packed into 32 bits as ``{z[7:0], y[11:0], x[11:0]}``,
with x in bits 11:0. Coordinates are unsigned. The voxels of a block must
arrive in strictly increasing order of the packed coordinate. A block whose
coordinates are not strictly increasing gives undefined sums, but the engine
still consumes and drains exactly the beats that this document gives and
never hangs.

3.2 Kernel offsets
------------------

The 27 kernel offsets are numbered k = 9(dz+1) + 3(dy+1) + (dx+1), with dz,
dy and dx each in -1, 0 and +1. Offset 13 is (0, 0, 0). The neighbour of an
output voxel at offset k is the voxel of the same block whose coordinate is
(x+dx, y+dy, z+dz), taken field by field. Where a field leaves its range
(x or y outside 0 to 4095, z outside 0 to 255) there is no neighbour, and
fields never wrap into each other.

3.3 Features and weights
------------------------

Features and weights are signed INT8 values. A voxel carries 64 feature
channels, c = 0 to 63. The weight W[k][c][n] connects input channel c to
output channel n (0 to 63) at offset k.

3.4 Results
-----------

The result of output voxel o, output channel n, is the sum over the active
offsets k and the input channels c of W[k][c][n] x F[m][c], where m is the
neighbour of o at offset k and offsets without a neighbour add nothing. The
sum is exact in INT32 (two's complement), because the largest magnitude
(27 x 64 x 128 x 128) is below 2^31.

4. Voxel stream
===============

4.1 Packets
-----------

The voxel stream carries four kinds of packet. The first beat of every
packet holds its type in ``vox_data[127:124]``, and ``vox_last`` must be high
on the last beat of each packet and low on the others.

==== =============== ===== ===================================================
Type Packet          Beats Payload of the first beat
==== =============== ===== ===================================================
1    Voxel           5     ``[31:0]`` coordinate, ``[32]`` output flag
2    Offset mask     1     ``[26:0]`` mask, bit k enables offset k
3    Layer size      1     ``[15:0]`` voxel count N
4    Status request  1     none
==== =============== ===== ===================================================

Bits of a first beat that the table does not name are ignored. A voxel
packet's second to fifth beats carry its features: beat b (1 to 4) holds
channels 16(b-1) to 16(b-1)+15, channel 16(b-1)+i in bits 8i+7 to 8i.

A first beat of any other type is taken as a one-beat packet, discarded, and
recorded as a type error in the status word.

``vox_last`` is checked on every beat. Where it is low on a packet's last
beat, or high on any other, the voxel framing error is recorded in the status
word. The packet is otherwise taken by its type and length as the table
gives, so the beat after a packet's last beat always begins a new packet.

4.2 Configuration
-----------------

The engine holds a pending and an active copy of the offset mask and of the
voxel count N. A mask packet or size packet writes the pending copy. The
active copies are loaded from the pending copies when a block's first voxel
packet is accepted, so a block always runs with the configuration of the last
valid packets sent before its first voxel. Configuration packets sent during
a block's load therefore take effect at the next block.

A mask of zero is rejected, and so is a size outside 1 to 512. A rejected
packet leaves the pending copy unchanged and records a mask error or a size
error in the status word.

After reset, the pending and active masks enable all 27 offsets and the
pending and active voxel counts are 512.

4.3 Blocks
----------

A block is the next N voxel packets, with N the active voxel count. The
voxels are stored at addresses 0 to N-1 in arrival order. Voxels whose
output flag is set are the block's output voxels, and all voxels, output or
not, are neighbour candidates.

The block's compute phase begins once its N-th voxel packet has been
accepted. During the compute phase ``vox_ready`` is low, so every packet,
configuration and status requests included, waits at the port until the
compute phase ends. The compute phase ends after the block's last weight beat
has been taken and the engine no longer reads the block's stored voxels. A
block with no output voxel has an empty compute phase and takes no weights.

5. Weight stream
================

The output voxels of a block are taken in address order, eight at a time, as
windows. Window w holds output voxels 8w to 8w+7 (slots 0 to 7), and the last
window of a block holds the remaining one to eight. For every window, the
weight stream carries the weights of every active offset k, in ascending
order of k, and for each offset the eight channel groups g = 0 to 7. Each
pair (k, g) is one weight set of eight beats, j = 0 to 7, in that order.
Beat j of set (k, g) carries, in ``wgt_data[8n+7:8n]``, the weight
W[k][8g+j][n] for every output channel n.

A window's weight sequence is therefore 64 beats per active offset.
``wgt_last`` must be high on the last beat of each window's sequence and low
on the others. Where it is not, the weight framing error is recorded in the
status word and the beat is otherwise used as the count gives. The weight
stream must carry the same weights for every window of a layer, as the
results do not depend on the window, but the engine uses each beat as it
arrives.

``wgt_ready`` is high only while the engine can take the next beat of the
current block's compute phase. Beats offered at other times wait.

6. Drain stream
===============

6.1 Window results
------------------

After a window has been computed, its results leave on the drain stream in
slot order, and within a slot in tile order, t = 0 to 15. The beat for slot s
and tile t carries output channels 4t to 4t+3 of the window's output voxel s,
channel 4t+i as a two's complement INT32 in ``drain_data[32i+31:32i]``. Only
the window's valid slots are sent, so a window of m output voxels drains 16m
beats. ``drain_last`` is high on the window's last beat, and
``drain_status`` is low on every result beat. Windows drain in the order in
which they were computed, across blocks. While ``drain_valid`` is low,
``drain_last`` and ``drain_status`` are low and ``drain_data`` is undefined.

6.2 Status words
----------------

A status request is answered by one beat on the drain stream with
``drain_status`` and ``drain_last`` high. A status beat never falls between
the first and the last beat of a window's results. Its place among whole
windows is free, but status beats keep the order of their requests. A status
request can wait at the port while the drain is stalled, and every packet
behind it waits with it. The status word is taken when the request is accepted
and has the following fields.

========== =====================================================================
Bits       Field
========== =====================================================================
9:0        Active voxel count N
25:16      Pending voxel count
58:32      Active offset mask
90:64      Pending offset mask
96         Size error: a size packet was rejected
97         Mask error: a mask packet was rejected
98         Type error: a packet of unknown type was discarded
99         Voxel framing error: ``vox_last`` was wrong on some beat
100        Weight framing error: ``wgt_last`` was wrong on some beat
127:112    Blocks completed since reset, modulo 65536
========== =====================================================================

Other bits are zero. The error bits are sticky, and each is cleared when a
status word that reports it is taken. An error recorded by the packet that
precedes a status request is reported by that request. A wrong ``vox_last``
on the request itself is reported by the next request. A block counts as
completed when its compute phase ends, so a request accepted during a block's
load counts every earlier block.

7. Reset
========

``rst_n`` is sampled at every rising edge. A reset must hold ``rst_n`` low
for at least 16 consecutive edges. If ``rst_n`` is first sampled low at edge
e:

* ``vox_ready``, ``wgt_ready`` and ``drain_valid`` are low after edge e+1.
  If r is the first edge at which ``rst_n`` is sampled high again, they stay
  low after edge r+1, so no transfer completes from edge e+2 up to and
  including edge r+2. A transfer can still complete at edge e or e+1, and the
  first transfer after the reset can complete at edge r+3. ``vox_ready`` is
  high after edge r+2 when the engine is idle.
* Every voxel or weight beat taken at edge e or later, every packet incomplete
  at edge e, and every result or status answer not transferred by edge e+1 is
  lost. A status request accepted before edge e may or may not be answered.
* The configuration returns to its values after reset, the error bits and the
  block count are cleared, and the next voxel packet is the first of a block.

After a reset the engine takes the next beat on the voxel stream as the
first beat of a packet, and the first weight beat of the next block's compute
phase as the first beat of its first window. The senders must therefore drop
the traffic that the reset interrupted and begin again at a packet boundary,
with the block's configuration, the whole block and its weights.

8. Throughput
=============

With all eight slots of a window holding output voxels and every output voxel
having a neighbour at every active offset, the engine takes one weight beat
every cycle from a block's first weight beat to its last and completes one
neighbour pair every 8 cycles (512 multiply-accumulates a cycle), as long as
at least two offsets are active and ``drain_ready`` stays high. With one
active offset a window is bound by its 16 x 8 = 128 drain beats, so the engine
takes weights only as fast as the drain frees the tiles' drain buffers. The
weight-span figure of such a block leaves out its last window's drain and so
lies below 16 cycles a pair. Sparse windows take at least the same eight
cycles for each weight set, and longer where the neighbour search for the
set's offset has not finished, so their rate falls toward one weight set per
eight cycles.

The throughput figures are measured as follows:

* Weight span: the cycles from the first to the last weight beat of a block,
  both included, over the neighbour pairs of the block.
* Whole block: the cycles from the acceptance of the block's first voxel beat
  to its last weight beat, both included, over the same pairs.

A neighbour pair is one output voxel together with one active offset at
which it has a neighbour.
