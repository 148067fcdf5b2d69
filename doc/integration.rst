.. ============================================================================
.. integration.rst: Hoya-SCT macro hand-off and integration notes
.. ============================================================================

============================
Hoya-SCT integration notes
============================

1. Macro
========

Hoya-SCT is delivered as one hard ASAP7 macro (``hoya_sct``) for the
perception SoC, which carries four of them. The macro holds 16 hardened tiles
(``sct_tile``), the top's own logic and eight SRAMs, and runs from one clock
at 1.0 GHz. This is release 1.0. Its views come from the routed top of the
release run rel-6 (tile of commit 2aef480, top at ad2aecd). Every figure in
this document comes from rel-6, its sign-off runs and the project's checks
on it, unless another run is named beside it.

The macro is **not signed off**. The tile passes its sign-off run. The
top's run leaves open the items of section 9, among them slack (hold
misses of up to 28.1 ps at FF on the row registers of the weight
distribution, and setup -74.2 ps at SS from the drain's slot registers into
tiles), the clock skew (117.5 ps over all flip-flops at SS, against 100),
slew at 64 pins and routing (54 router markers). Each miss stands with its
figure in the project's list of open sign-off items.
The views below are taken from this routed database as it is, so the
markers are also in the GDS.

The layout of rel-6 holds the finder of ad2aecd. Its results are those of
the present RTL, but some full windows whose neighbours lie far apart in
the list run below one weight beat a cycle (``uneven_widen_4_13`` and
``uneven_alternate_4_13`` at 264 and 268 cycles for 256 weight beats),
where the RTL at 35d556a takes one beat a cycle in every full-rate case
of the testbench. The route of rel-6 passed LVS on the project's build
machine, while the same flow left two top wires shorted to tile inputs at
the tiles' west edges on two other build machines. The flow since a470770
answers that fault with strips in the global route and a marker stage
after the detailed route. Its one detailed route so far (run top-t30) left
36 markers in tiles for that stage, which had not ended when the run was
stopped.

``make macro-views`` writes the views of the following table into
``build/macro_views/``, with a ``MANIFEST`` that names each file, its corner
and the commit and run that made it. It reads the routed top and tile that
``make signoff`` leaves and rebuilds neither.

==================================== ======== ===========================================================
File                                 Corner   Content
==================================== ======== ===========================================================
``hoya_sct.gds``                     all      Layout of the whole macro, tiles and cells merged
``hoya_sct.lef``                     all      Abstract: outline, pins, supply straps, obstructions
``hoya_sct_SS.lib`` and TT, FF       each     Timing model, one corner a file
``hoya_sct.v``                       all      Final netlist, fill and tap cells left out
``hoya_sct_SS.spef`` and TT, FF      each     Parasitics extracted by the sign-off
``hoya_sct.func_SS.sdc`` and TT, FF  each     Functional mode constraints (1.0 GHz), one corner a file
``hoya_sct.shift_SS.sdc`` and TT, FF each     Scan shift mode constraints (100 MHz), one corner a file
``hoya_sct.views.sdc``               all      Constraints under which the timing models were written
``tile/``                            each     Tile database, GDS, netlist, LEF and its three models
==================================== ======== ===========================================================

The six SDC files stand alone. They read no other file and need no
variable of the flow, so they can be read in any STA tool with the netlist
and SPEF of their corner. Each one sets ``clk`` propagated and names the
register from which its port budgets count (section 5). Its header names
the project SDC, the database and the corner that it was written from.

The SRAMs are the platform's fakeram7 macros, which are abstracts without
layout. The GDS therefore holds them as empty cells, and their Liberty is
typical only. The three SPEF files are equal, because ASAP7 has one set of
extraction rules.

2. Outline and keep-out
=======================

The outline is 523.908 um wide and 402.840 um high (211,051 um2), with its
origin at the lower-left corner and no halo. The LEF obstructs M1 to M8 over
the whole outline. M9 holds only the supply straps, which are pins, and is
obstructed between them and beyond their ends, so the chip can land bumps on
the straps but route nothing over the macro below the bump layer. The
integrator sets the placement halo of its own cells around the outline.

The abstract carries no antenna data for its pins. Nets that the chip routes
to a pin must therefore be checked for antennas in the merged GDS.

3. Pins
=======

Signal pins are 0.024 um wide and reach 0.084 um into the outline from its
edge. They are placed as the following table gives. The M9 supply straps are
described in section 6.

========== ===== ==================================================== ============
Edge       Layer Pins                                                 Span (um)
========== ===== ==================================================== ============
West       M4    ``wgt_data[511:0]``                                  y 179.44 to
                                                                      242.12
West       M4    ``vox_data[127:0]``                                  y 91.88 to
                                                                      167.82
West       M4    ``vox_valid``, ``vox_last``, ``vox_ready``,          y 89.00 to
                 ``wgt_last``, ``wgt_ready``                          96.20
West       M4    ``rst_n``, ``wgt_valid``                             y 14.89 to
                                                                      15.08
South      M5    ``clk``                                              x 2.03
South      M5    ``drain_data[127:0]``, ``drain_valid``,              x 255.37 to
                 ``drain_last``, ``drain_status``,                    382.48
                 ``drain_ready``
North      M5    ``scan_in[215:0]``, ``scan_out[215:0]``,             x 46.96 to
                 ``scan_en``                                          482.99
========== ===== ==================================================== ============

The pin placer puts each pin near the cells that it connects to, once the
top is placed. The east edge has no pin. Each pin's exact
rectangle is in the LEF.

4. Clock
========

The clock pin ``clk`` is on the south edge, 2.0 um from the southwest corner,
where the chip's clock spine ends. Inside the macro a trunk runs east along
the drain strip and an H-tree feeds the 16 tile clock pins, while the top's
own registers hang on a branch balanced to the tiles.

The port budgets count from the clock arrival at the register nearest the
mean over the top's own registers, not from the pin. The delivered SDCs
name that register's clock pin at each corner. The chip's flip-flops
that drive and receive the streams must therefore be clocked that much later
than the macro's ``clk`` pin, and for clock tree synthesis the pin is a sink
with that insertion. The clock figures of the following table come from the
sign-off run, from the flat clock check (``make flat-clock``, all 78,384
flip-flops of the top and the tiles) and from the timing models.

====================================================== ============= ============= =============
Figure (ps)                                            SS            TT            FF
====================================================== ============= ============= =============
Mean arrival at the top's registers (sign-off)         506.8         385.8         318.1
Port register skew (sign-off, limit 50)                under 50      55.1          61.2
Insertion over all flip-flops, flat (limit 600)        588.2         not run       399.0
Skew over all flip-flops, flat (limit 100)             117.5         not run       106.7
Clock tree path in the Liberty, min, rise and fall     455.7, 357.5  346.8, 362.9  285.4, 296.1
Clock tree path in the Liberty, max, rise and fall     600.3, 634.8  477.3, 510.4  407.3, 438.9
====================================================== ============= ============= =============

The sign-off's arrivals include the BUFx4 driver on ``clk`` and the 5%
derates. The Liberty's clock tree path arcs are not ordered (at SS the
minimum rise lies above the fall by 98.2 ps), so they are not the
insertion to balance to. The requirements ask for the insertion and skew
of the neighbouring engines, at most 600 ps and 100 ps over all
flip-flops. This macro meets the insertion and misses the skew at SS and
FF: the top's own registers are clocked from 470.7 ps to 588.2 ps at SS,
the latest the row registers of the weight distribution (section 9). The chip's
tree is balanced to the mean arrivals of the table.

5. Port timing
==============

The timing models give every signal input a setup and a hold constraint and
every output a clock-to-output delay, all measured from the ``clk`` pin. They
were written from the routed top with each corner's parasitics, one corner a
session, under ``hoya_sct.views.sdc``. It sets a 20 ps transition on every
input and no driving cell, derate or uncertainty. Constraints are scalars, and
clock-to-output is a table over the output load. The integrator adds its own
derates and uncertainty.

The worst figures of each port group are listed in the following table, with
the outputs at a load of 5 fF. Setup, hold and the late clock-to-output are
the largest over the group's pins and edges, and the early clock-to-output
is the smallest.

================================== ========== ========== ==========
Figure (ps)                        SS         TT         FF
================================== ========== ========== ==========
``vox_*`` inputs, setup            -188.1     -161.1     -146.3
``vox_*`` inputs, hold             415.3      307.2      253.4
``wgt_*`` inputs, setup            -211.4     -158.0     -130.3
``wgt_*`` inputs, hold             420.1      315.7      262.7
``drain_ready``, setup             -209.8     -174.7     -153.0
``drain_ready``, hold              376.5      300.8      259.5
``vox_ready``, clock to output     777.0      575.4      462.4
``wgt_ready``, clock to output     776.1      572.0      455.6
``drain_*``, clock to output       680.1      516.7      424.0
``vox_ready``, early (STA only)    735.0      547.8      438.3
``wgt_ready``, early (STA only)    744.1      550.1      438.1
``drain_*``, early (STA only)      583.7      445.8      366.4
================================== ========== ========== ==========

The models carry only the late clock-to-output, which OpenSTA's
``write_timing_model`` also uses as the early one. Hold at the chip's
receivers is therefore optimistic with the models alone. At SS the early
clock-to-output of ``vox_ready`` lies 42.2 ps below its late one, and the
earliest ``drain_*`` output 97.9 ps below the latest, so hold must be
checked against the early figures of the table. The large hold constraints
and the negative setup constraints follow from the insertion of section 4.

Every other input (``rst_n``, ``scan_en``, ``scan_in``) has setup and hold
arcs, and ``scan_out`` has clock-to-output arcs. The models list ``VDD`` and
``VSS`` as plain input pins without arcs.

``make check-macro-views`` compares each model with the routed top. It times
the top in an STA session on the routed database with the corner's
parasitics, under the same conditions, and passes when every setup, hold
and late clock-to-output figure of every ``vox_*``, ``wgt_*`` and
``drain_*`` pin and edge lies within 5 ps of the model's, half the hold
uncertainty. On rel-6 setup and hold agree to 0.0 ps, the
clock-to-output of ``vox_ready`` and ``wgt_ready`` within 0.3 ps and that
of ``drain_*`` within 1.7 ps (``drain_data[15]`` at SS). The check reads
the parasitics of the sign-off's extraction, exported by ``make
flat-inputs``. The same check compares the LEF's outline and every pin's name, use,
direction, layer and shape with the routed database, and passed for all
1,215 pins. It also found the outline covered on M1 to M9 by the
obstructions and the supply pins. Both parts were
seen to fail on a deliberately broken copy, a LEF with ``drain_valid`` moved
1.08 um and an SS model shifted as a 7.3 ps clock driver would shift it.

5.1 Constraints
---------------

The delivered SDCs carry the specification's port budgets as the sign-off
times them. ``make macro-views`` reads the project's SDC of each mode in
one session for each corner, on the routed top with that corner's extracted
parasitics, with ``clk`` propagated as after the clock tree. The sign-off's
``at_mean_arrival`` then chooses the top's register whose clock arrival
lies nearest the mean over the top's own registers, and that register's
clock pin is written into a copy of the SDC as
``-clock clk -reference_pin`` on every input and output delay. The copy keeps the
project SDC's clock, uncertainty, derates, case analysis, driving cell and
load. The register can differ from corner to corner, so each corner has a
file of its own, and the file states the register's clock arrival and the
mean beside the budgets.

The project's own SDCs are not hand-off views. They read the sign-off
installation's ``sdc.tcl`` to find the reference register, and set ``clk``
propagated only when the flow has marked the clock tree built. Without
both, a tool would time an ideal clock and count every budget from the
``clk`` pin.

``make check-macro-views`` reads each delivered SDC in a fresh OpenSTA
session on the netlist, SPEF and tile views of its corner, in which
``source`` is refused and no flow variable is set. It passes when ``clk``
is propagated there, with the period of the project's SDC, and when the
worst setup slack and the worst hold slack of the paths from the inputs
and of the paths to the outputs each equal, within 0.01 ps, those that the
project's SDC gives on the routed database in a session set up as the
sign-off's. A missing SDC or SPEF, an unannotated net or a session that
fails is a failure. On rel-6 the six SDCs agree with the project's to
0.000 ps in all 24 figures, which are the sign-off's own worst slacks of
those paths (at SS in functional mode: inputs -35.10 ps setup at
``scan_in[44]`` and +2.64 ps hold at ``rst_n``). On the clock-tree
database of run top-t23 the check failed on the project's SDCs copied
unchanged (``source`` refused), on budgets counted from the ``clk`` pin
(715.7 ps apart at SS) and on an ideal ``clk`` (137.3 ps apart at SS).

6. Power
========

The macro has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS, 100 C),
0.70 V (TT, 25 C) and 0.77 V (FF, 0 C). Their pins are the M9 straps, 24 a
rail, 1.6 um wide and 400.7 um long (y 1.071 to 401.769 um). Each rail
repeats every 21.6 um, and each ``VSS`` strap lies 3.2 um west of a ``VDD``
strap, centre to centre. The first ``VSS`` strap starts at x 5.28 um and the
first ``VDD`` strap at x 8.48 um. The M8 straps below them are internal.

The macro is meant to be fed from a bump array in which each rail has a bump
every 40 um in x and y, the rails offset by 20 um in both, each bump on the
nearest M9 strap of its rail. The sign-off's IR-drop analysis feeds 520
points of each rail under 130 bumps each, four points 4 um apart under
each 16 um pad. The results are listed in the following table,
at the sustained workload of the testbench (98,789 ns at TT, functional
mode).

============================================ =================== ===========
Figure                                       Value               Limit
============================================ =================== ===========
Power, whole macro                           313.8 mW
Power, top's clock network                   8.4 mW
Power, top's sequential cells                7.9 mW
Power, top's combinational cells             11.5 mW
Power, 16 tiles (14.46 mW each, tile's run)  231.3 mW
Power, SRAMs                                 54.6 mW
Static drop on ``VDD``                       3.23% (22.6 mV)     2.2%
Static drop on ``VSS``                       3.17% (22.2 mV)     2.2%
============================================ =================== ===========

The power figures of the table come from the sign-off run of top-t25, an
earlier build with an older finder;
rel-6's power check passed with 315.4 mW for the whole macro, and its
split was not read into this table. The static drop is rel-6's. The worst
drop of both rails lies in the band, at a clock buffer of the weight
distribution's rows (171.3, 214.7 um). The
3% static drop of the
requirements is shared as 0.8% in the tile and 2.2% at the top, and counts
from the bumps. The drop in the chip's bumps and package comes on top of it.

The SRAMs have no power data of their own beyond their Liberty. The
requirements assume 6 mW for each 256x256 SRAM and 2 mW for each 256x32
SRAM, 32 mW for the eight. The SRAM figure of the table is that 32 mW plus
the 22.6 mW that their typical Liberty gives, so the SRAM power appears to
be counted twice and the total may be high by up to 22.6 mW.

7. Reset
========

``rst_n`` is synchronous and active low, and must be held low for at least 16
consecutive rising edges of ``clk``. The reset closes the stream ports one
edge after it is first sampled low (``vox_ready``, ``wgt_ready`` and
``drain_valid`` go low), and the first transfer after it can complete at the
third edge after ``rst_n`` is first sampled high again. It returns the
configuration to its values after reset, clears the error bits and the block
count, and drops every incomplete packet and every result or status answer not
yet transferred. Only control state is reset. The full rules are in the
Hoya-SCT interface document, section 7.

8. Scan
=======

Every flip-flop is a scan flip-flop. The macro has 216 chains, one for each
bit of ``scan_in`` and ``scan_out``, as the following table gives. A chain
shifts on each rising edge of ``clk`` while ``scan_en`` is high, at
100 MHz (``hoya_sct.shift_SS.sdc`` and its other corners, 3,000 ps
budgets on every port). The scan flip-flop's output inverts, so a chain of
odd length delivers its input inverted.

=================== ======================== ============ ==================
Chains              Bits                     Flip-flops   Inverting
=================== ======================== ============ ==================
Tile chains         ``[191:0]``, 12 a tile   341 to 394   112 of 192
Top's own chains    ``[215:192]``            380 to 382   6 of 24
=================== ======================== ============ ==================

The scan shift simulation (``make scan-sim``) passed all 216 chains and
78,384 flip-flops on the routed netlist. ``scan_en`` must be held low in
functional operation. The tile chain outputs ``scan_out[191:0]`` are ANDed
with ``scan_en``, so they are low in functional mode (Hoya-SCT interface
document, section 2), and no output misses its budget there.

9. Estimates and open items
===========================

The SRAM Liberty is typical only and carries a 10% derate at sign-off, and
the SRAM power is assumed. The figures that rest on it are estimates:

* the power and static IR drop of section 6
* the top's internal setup and hold slacks of every path that starts or ends
  at an SRAM, and the clock arrivals at the SRAM pins

No port path of the timing models passes through an SRAM, so the port timing
of section 5 does not rest on the SRAM model.

The views were not checked beyond section 5. The GDS is the flow's stream,
which the sign-off's DRC and LVS read, and was not compared with the LEF.
The tile's views are those that the top's sign-off read. They carry a
300 ps transition limit on the tile's inputs, which the sign-off's slew
check counts. The macro's own models carry no transition limit at their
inputs and outputs. The timing models hold no power data, and the flat
clock check was not run at TT.

The open items of rel-6 that reach the integrator are the 54 router
markers in the layout (14 between a net and a tile at the tiles' edges,
6 on two clock nets, and 34 against the router's temporary strips, which
lie outside the tiles), 21 DRC markers on M6 and M7, the clock skew of
section 4 (117.5 ps over all flip-flops at SS, and a port register skew of
up to 61.2 ps against 50), hold misses at the weight distribution's row
registers (worst -28.1 ps at FF, 168 endpoints), setup misses from the
drain's slot registers into tiles (-74.2 ps at SS, 20 endpoints), 64 pins
over the slew limit at SS and the static drop of section 6. Until they
are closed, the views describe a macro that has not passed sign-off.
