# Hoya-SCT

Hoya-SCT is an output-stationary sparse 3D convolution engine for a lidar
perception SoC, closed as one ASAP7 macro at 1.0 GHz (SS, 0.63 V, 100 C). It
holds 16 copies of one hardened tile (`sct_tile`: 32 INT8 multipliers, four
sum trees and eight slots of INT32 accumulators) and a top (`hoya_sct`) with
the stream parser, the neighbour finder, the sequencer, the weight and
feature distribution, the drain and eight SRAMs. Voxels and configuration
arrive on a 128-bit stream, weights on a 512-bit stream, and results leave as
128-bit beats. At full residency the engine completes one neighbour pair
every 8 cycles (512 multiply-accumulates a cycle).

![Placed top (run rel-6, commit ad2aecd, converted as `make pictures` does): feature SRAMs in the west column, coordinate SRAMs, control and the weight stages in the band, the 4 x 4 tile array in the east with a lane of row registers along tile column 0 in each channel and the tiles' input drivers in the channel crossings, the drain FIFO and collectors in the strip below it](runs/hoya_sct_placed.png)

This is **release 1.0**, and the design is **not signed off**. The last
finished layout is rel-6's (tile at 2aef480, top at ad2aecd), and the
hand-off views are of it. That layout has neither of the two changes
below, so it holds the finder's gallop and the routing flow of rel-5.

- **Finder**: at 210e00e each engine searches the eight slots of a list at
  once, one pair read a cycle compared with every target (specification,
  section 3.1), in place of the merge walk with its start search,
  predictions and gallop. At 35d556a each engine reads a window's output
  coordinates through its own coordinate copy into its own registers and
  starts the next window as soon as its own lists have ended, where the
  finder of 210e00e fetched the next window only once both engines were
  idle. `shared_4_22_over`, which took 260 cycles for 256 weight beats at
  210e00e, takes 256 and runs in `test=limits`, the sign-off's list, with
  `uneven_widen_4_13` and `uneven_alternate_4_13` (264 and 268 with the
  gallop) in `test=masks` (records `runs/top_t29.rst` and
  `runs/top_t30.rst`, section 1). The hit latency is unchanged.
- **LVS at the tiles' edges**: `make signoff` at 518260b (the flow of
  rel-6) failed on two other build machines on two LVS shorts between
  top nets and tile input nets (`net25200` to `tile_in_10_272_net`,
  `net34625` to `tile_in_15_525_net`); rel-6 on this project's build
  machine passed LVS. Such a short is a top wire that reaches into a
  tile, over tile metal that the abstract hides. Since a470770 the
  global route counts the detailed route's strips at the tiles' west
  edges, and the marker stage, in the chain, routes again the nets around
  every marker in a tile or between nets (record `runs/top_t28.rst`).
  The detailed route of top-t30 below is the first of that flow to end,
  and it left 36 markers in a tile (rel-6: 14); the marker stage had not
  ended on it, so there is no LVS figure for the flow yet.
- **Run top-t30** (`make signoff` at 35d556a on a new build machine from
  an empty build folder, both changes; record `runs/top_t30.rst`, section
  2) built the tile again and placed the top at setup +15.3 ps, and ended
  its global route stage with no gcell over in any route, setup -17.4 ps
  at SS, hold -9.6 ps at FF at one endpoint (`scan_en` into tile 15), 195
  delay cells and the clock at 587.7 ps insertion and 85.5 ps skew at SS.
  Its detailed route (09:34 to 11:52, 30 rounds at 12 threads) ended
  with 51 markers: 36 in a tile on 13 nets (shorts and spacing on M4 to
  M6 at the tiles' edges near x = 162.9, 347.9 and 440.3 um, and three
  Rect_Only on the clock net `clknet_clk_strip_hop`), none between nets,
  5 against a strip alone and 10 other. The marker stage's first pass
  (299 nets routed again) was still running when the run was stopped
  with this release's landing, so top-t30 has no final marker count, no
  GDS, no LVS figure and no top sign-off.
- **Release run rel-6** (`make signoff` at ad2aecd; record
  `runs/top_rel6.rst`) built the top from synthesis to GDS with the
  gallop and ran both sign-off runs and every own check.
- **Tile**: the tile is rel-5's design (inputs unchanged since 2aef480),
  and neither change touches it, so rel-6's tile stands. Top-t30 laid it
  out again from the same inputs, and that layout passed its sign-off
  run: `SIGNOFF PASS sct_tile` (setup +150.9 ps at SS, hold +5.1 ps at
  FF), and its floorplan, scan, stage-balance (spread 49.5 ps) and
  four-state reset checks pass; rel-6's own layout of it had passed the
  same way (setup +152.8 ps, spread 51.9 ps).
- **Top**: routed in rel-6 with 54 router markers (34 against the
  detailed route's strips only, 14 between a net and a tile at five
  places at the tiles' edges, none at a tile clock pin, and 6 Rect_Only on
  two clock nets). `make signoff-top` in rel-6: 24 checks pass, LVS and
  the fault check among them; open: slack (setup -74.2 ps at SS on the
  drain's slot registers into tiles, hold -28.1 ps at FF at the weight
  distribution's row registers), clocks (port register skew 61.2 ps at FF
  against 50), electrical (64 slew pins at SS), static IR drop (3.23%
  against 2.2%), DRC (21 markers on M6 and M7) and routing (20 markers in
  the check's own read): `SIGNOFF OPEN hoya_sct`. `make flat-clock`
  fails on skew (117.5 ps at SS, 106.7 ps at FF, against 100) with the
  insertion inside its limit (588.2 ps at SS), and `make flat-timing`
  reads setup -62.5 ps at SS and hold -28.1 ps at FF in func mode.
- **Hand-off views**: `make macro-views` builds them from rel-6's routed
  top, and `make check-macro-views` passes on them (integration notes,
  section 5).
- **RTL**: frozen at 1164a8e (latency 9 cycles), with these changes
  since, each made for a failing test: the tile chains' scan outputs
  gated by `scan_en` (5e456a8); `drain_last` and `drain_status` low
  whenever `drain_valid` is, also in a reset (2a82027,
  `test=reset_drain`); the finder's first-window start search (0a2fb0f),
  its search for a far slot's own target (8329fd7), its predictions
  (1a1ac52) and its gallop (ad2aecd), all replaced at 210e00e by the
  search of all eight slots above (`test=masks`); and the engines' own
  window reads (35d556a, `shared_4_22_over` in `test=limits`). None
  changes the hit latency.
- **ECO stages**: the hold ECO on the routed database (`make
  hoya_sct-eco`, `flow/hoya_sct/eco.tcl`) stands outside the build's
  chain and CI. It last ran at commit 0e771ff, on top-t6's route (run
  top-e3, stopped before its route ended), and has not run on a later
  top. The marker stage (`make hoya_sct-markers`,
  `flow/hoya_sct/markers.tcl`) stands in the chain since a470770, between
  the detailed route and the final stage. It has not run on a route of
  the top yet; on the routed tile it routed 120 nets around two made-up
  markers again to no marker in 58 minutes at 4 threads (run tile-m1).

![Top of run top-t30 after its detailed route, before the marker stage (commit 35d556a, `5_2_route.odb` drawn by `flow/hoya_sct/final_image.tcl` and converted as `make pictures` does): signal layers M2 to M7](runs/hoya_sct_route_t30.png)

![Routed top (run rel-6, final stage at commit ad2aecd, converted as `make pictures` does): signal layers M2 to M7; the drain runs south over the tile array on M7 and the channels between tile rows carry the lanes](runs/hoya_sct_routed.png)

## Targets and measured results

Figures come from the commit and run named in each row; `runs/runs.csv`
keeps the table of runs and `runs/*.rst` the records, with the figures of
earlier runs.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Function, bit-exact to the model | every run passes | 12 of 12 runs of the sign-off's list pass on the RTL, with the full-residency cube, slab, gap, straddle, jump, apart, spread, uneven, random and end cases of `test=masks`, the shared, slow, held-low and last-four cases of `test=limits` and the blocks at the coordinate range's edges | 35d556a with the tests of fd66efe, Verilator (record top_t30, section 1) | closed on RTL |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30, 18 of 20 (two reset mutants that no port can tell apart, argued in the specification); top 29 of 30, 17 of 20, with four survivors in the finder engine that change only search cycles within the full rate or add reads that change nothing, argued in the specification (Known weaknesses) | tile: 2aef480, rel-6 tile sign-off; top: fd66efe, the sign-off's bench and mutant items | passes; four survivors argued |
| RTL line and branch coverage | 90% | tile and top pass the coverage check; top 2 of 471 points excluded with their reason, and the finder engine's `default` state arm the one point left uncovered | 2aef480 (tile, rel-6); 35d556a (top, `make test`'s top items) | closed |
| Gate-level runs | every run passes | 24 of 24 on the tile's netlist; 24 of 24 on the top's final netlist | 2aef480 (tile) in rel-6's tile sign-off; ad2aecd (top), rel-6 sign-off | closed |
| Throughput at full residency | 8.0 cycles a pair | 8.0000 (testbench, workload run); one weight beat a cycle from first to last in every full-rate case of the sign-off's list, among them `shared_4_22_over` (256 cycles for 256 beats; 260 at 210e00e), the three `slow_*` cases at two, three and five offsets with lists of up to 65 cycles of search, `uneven_widen_4_13` and `uneven_alternate_4_13` (264 and 268 with the gallop of ad2aecd) and the random spacings at N = 512 | 35d556a with the tests of d29852f, Verilator (record top_t30, section 1) | closed on RTL |
| Throughput over whole blocks, load included | recorded | 8.4446 (8.4482 at ad2aecd) | 35d556a, Verilator | recorded |
| Sparse throughput | recorded | 53.76 cycles a pair (unchanged) | 35d556a, Verilator | recorded |
| Latency, SRAM address to accumulator | 11 cycles | 9 (held by assertions) | fda4b58 | closed |
| Tile size | about 25,000 cells | 25,700 synthesized | 2aef480, rel-6 | closed |
| Top's own size | about 17,000 cells; the sign-off's size check allows 1.5 times the configuration's 34,000 | 43,789 cells with the 24 macros synthesized (42,248 at 210e00e, 36,911 at ad2aecd); the size check last ran in rel-6 | 35d556a, top-t30 synthesis | over the estimate, inside the check's figure |
| Tile setup and hold, routed | 0 | +152.8 ps SS, +5.1 ps hold FF (sign-off) | 2aef480, rel-6 | closed in the tile |
| Top setup slack at placement | -50 ps | +15.3 ps (after the placement's repair), worst at a coordinate SRAM's address | 35d556a, top-t30 | closed |
| Top global-route overflow | 0 before detailed routing | 0 in every route of the global route stage | 35d556a, top-t30 | closed |
| Stage balance, multiply to accumulate | within 60 ps | 51.9 ps routed (`make stage-balance`) | 2aef480, rel-6 | closed |
| Clone list | each clone with fanout and slack before and after | 73 registers into 304 flip-flops, worst slack through them 175.6 ps before and 224.8 ps after, at SS on placement (runs/rel2_clone_list.txt) | 4adf5ff, rel-2 | delivered |
| Chains | at most 400 flip-flops | tile 394; top's own 380 to 382 (`make check-floorplan`, `make scan-sim`) | 2aef480 and ad2aecd, rel-6 | closed |
| Scan shift through every chain | every chain passes | tile 12 of 12; top 216 of 216, 78,384 flip-flops, on the routed netlists (`make scan-sim`) | 2aef480 and ad2aecd, rel-6 | closed |
| Four-state reset simulation | no control output unknown | passes (`make reset-sim` in Icarus) | 35d556a | closed on RTL |
| Tile clock | 200 ps plan, 100 ps skew | 177.8 ps mean, 52.6 ps at SS on the tile alone (rel-5); inside the top 178.5 to 181.4 ps, skew 52.8 ps (`make flat-clock`) | 2aef480 and ad2aecd, rel-6 | closed in the tile |
| Macro clock, flat over all flip-flops | 600 ps, 100 ps skew | 588.2 ps, 117.5 ps at SS; 399.0 ps, 106.7 ps at FF (`make flat-clock`, 78,384 flip-flops); the skew comes from the top's own registers (470.7 to 588.2 ps at SS), the latest the weight distribution's row registers | ad2aecd, rel-6 | insertion closed, skew open |
| Tile clock pins, top's tree | about 370 ps, within 20 ps, at SS | 353.7 to 369.3 ps, 15.6 ps apart, routed and extracted (`make flat-clock`) | ad2aecd, rel-6 | closed |
| Port register skew | 50 ps | passes at SS; 55.1 ps TT, 61.2 ps FF (sign-off), at 5 and 6 of 798 port registers, the latest `u_broadcast.g_row[3].row_q[47]` | ad2aecd, rel-6 | open |
| Clock slew | 60 ps | the sign-off's clock slew items pass | ad2aecd, rel-6 | closed |
| SLVT share | at most 25% of cells | 11.72% of 553,192 cells (routed tile and top, `make vt-mix`) | 2aef480 and ad2aecd, rel-6 | closed |
| Static IR drop | 0.8% tile, 2.2% top | tile passes its IR check; top 3.23% VDD, 3.17% VSS, both worst at a clock buffer of the weight distribution's rows in the band | 2aef480 and ad2aecd, rel-6 | open at the top |
| DRC, routing, LVS of the tile | no marker | 0, 0, pass | 2aef480, rel-6 | closed |
| Top routed | no router marker | top-t30 (35d556a): 51 markers after 30 rounds, 36 in a tile, 5 against a strip alone, 10 other, before the marker stage; rel-6: 54 markers after 30 rounds: 34 against the detailed route's strips only, 14 between a net and a tile at five places at the tiles' edges, 6 Rect_Only on two clock nets; 20 in the sign-off's read; LVS traces every net; DRC 21 markers on M6 and M7 (2 bends on a clock net, 19 widths of an even multiple of the minimum) | ad2aecd, rel-6 | open |
| Top LVS | every pin on its net, no short | rel-6 on this build machine: passes; `make signoff` at 518260b on two other build machines: 2 shorts, top nets to tile input nets at tiles 10 and 15; the flow of a470770: top-t30's detailed route ended with 36 markers in a tile on 13 nets and none between nets, and its marker stage was stopped in its first pass, so no GDS and no LVS | ad2aecd, rel-6; 518260b, reported; 35d556a, top-t30 | open |
| Top timing, extracted | 0 | sign-off: setup -74.2 ps at SS on 20 endpoints (`u_drain.row_slot` into tiles, func mode); hold -28.1 ps at FF on 168 endpoints and -6.2 ps at TT on 7 (row registers of the weight distribution); hold at SS passes; every port within its budget; flat (`make flat-timing`): func SS setup -62.5 ps, func FF hold -28.1 ps | ad2aecd, rel-6 | open |
| Slew | 320 ps, the kit's limit | 64 pins over at SS (worst 488.9 ps), 37 at TT, 52 at FF; capacitance passes | ad2aecd, rel-6 | open |
| RTL freeze | declared | frozen at 1164a8e, latency 9 cycles; since then scan outputs of the tile chains gated by `scan_en`; drain flags low with `drain_valid` in a reset (`test=reset_drain`); the finder's start search, own-target search, predictions and gallop, each for a failing case of `test=masks` or `test=limits`, all replaced by the search of all eight slots of a list (`test=masks`); the engines' own window reads (`test=limits`) | 1164a8e; 5e456a8; 2a82027; 0a2fb0f, 8329fd7, 1a1ac52, ad2aecd; 210e00e; 35d556a | closed |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, tile database | built by `make macro-views` from rel-6; `make check-macro-views` passes: port timing of the models within 1.7 ps of the routed top's, and the six stand-alone SDCs give the sign-off's slacks (0.000 ps apart); built beside the release run's own view step into a separate folder from the same routed top | ad2aecd, rel-6 | built, check passes |
| Clean rebuild of both levels | `make signoff` from a clean checkout | rel-5 (2aef480 and 1a1ac52): `make signoff` on an empty build folder built both levels to GDS and ran every step; rel-6 (ad2aecd): the same run with the tile's stamps current, the top built again from synthesis; top-t30 (35d556a): an empty build folder, the tile to GDS and its sign-off stream, the top through its detailed route, stopped in the marker stage | rel-5; rel-6; top-t30 | rebuilt to rel-6; top-t30 not finished |
| Sign-off | SIGNOFF PASS, both levels | tile SIGNOFF PASS; top SIGNOFF OPEN in rel-6: 24 passed; open routing, IR, DRC, slack, clocks, electrical, each in `signoff/pending` | 2aef480 and ad2aecd, rel-6 | open at the top |

## Known weaknesses

- The top's detailed route differs between build machines at the same
  thread count, and on two of them the flow of 518260b left two top wires
  shorted to tile metal at the tiles' west edges (LVS). With the changes
  of a470770 (strips in the global route, marker stage in the chain) the
  detailed route of top-t30 still left 36 markers in a tile on 13 nets,
  more than rel-6's 14. Whether the marker stage clears them is not
  known, since its first pass was stopped; a marker in a tile that two
  passes do not clear reaches the GDS with a warning.
- A layout of both levels from an empty build folder takes longer than
  one working session on the build machine of top-t30: the tile 71
  minutes, the top from synthesis to its global route 108 minutes and its
  detailed route 139 minutes, before the marker stage, the final stage
  and the top's sign-off (100 minutes in rel-6).
- Four mutants of the finder engine survive the sign-off's mutant check at
  fd66efe (the check passes on its limits), each argued in the
  specification, section 13.2. Three, in engine 1, change only which reads
  a search sends and when: the walk's condition on open slots inverted,
  and two terms of the test whether the read just sent narrows a slot. The
  interface fixes the search time only through the full rate, where engine
  1's first list of a block has 71 cycles, and the longest lists found
  with each change search for 62, 65 and 70. The fourth holds engine 0's
  read request high and only adds reads of pair 0, which change no
  interval on a sorted block. A fifth survivor of 35d556a, a slot's low
  bound taken without its maximum, is caught by `held_low_4_13` in
  `test=limits`, whose list it stretches to 73 cycles.
- The longest search of a list found so far is 65 cycles, in the RTL on
  `shared_4_22_over` and `slow_4_22`, in the model's climb and in 477
  seeded random placements run through the bench outside the project.
  Engine 1's first list of a block, which has the least time at full
  residency, keeps the full rate up to 71 cycles. The engine's bound is
  given in reads, not cycles (specification, section 3.1), so no bound
  on the cycles of a list has been proven.

## Building

The project needs the tools installed on its build machine: OpenROAD and
OpenSTA (`sta`), Yosys (with `read_slang`), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator 5, Icarus Verilog 13,
KLayout, ImageMagick (`convert`, for the small pictures only) and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off. Make `build/` a link to a scratch folder before the first run.
The tile's flow runs are pinned at 8 threads (`THREADS`) and the top's at 12
(`HOYA_SCT_THREADS`, on CPUs 0 to 11).

    make test               # testbench, mutants, coverage and lock of both levels (the CI test)
    make tile-final         # tile: synthesis to GDS, with the stage-balance stage
    make tile-views         # tile: LEF and Liberty at SS, TT and FF for the top
    make hoya_sct-place     # top: synthesis, floorplan, grid, scan, placement
    make hoya_sct-congestion  # top: global route of the placement, for judgment
    make hoya_sct-final     # top: clock tree, routes, final database and GDS
    make hoya_sct-eco       # top: hold ECO on the routed database (not in the chain)
    make hoya_sct-markers   # top: the nets around the router's markers routed again (in the chain)
    make hoya_sct-edge-gcells  # top: global route of the placement with and without the strips, read at the tiles' edges
    make signoff            # both levels to GDS, both sign-off runs, every own check
    make macro-views        # hand-off views of the routed macro in build/macro_views

`make signoff` is the release run. Once the tile is built, the tile's
sign-off run and checks go on beside the top's flow (on `SIDE_CPUS`, log in
`build/checks/signoff_tile.log`), and the top's own checks beside its
sign-off run (`build/checks/signoff_checks.log`). Every step runs even when
an earlier one fails, and the target ends with the list of failed steps.
In release run rel-5, at 8 threads, the tile took 35 minutes from
synthesis to GDS. In rel-6 the tile's sign-off took about 18 minutes at
`-j 6`, and the top took 25 minutes from synthesis to its clock tree,
64 minutes for the global route stage (554 delay cells), 114 minutes for
the detailed route (33.3 GB at its peak) and 3 minutes for the final
stage and GDS, and its sign-off run 100 minutes at `-j 10`. A detailed route of the top and a sign-off run
of the top do not fit side by side in 47 GB.

The project's own checks, for what the sign-off command does not measure:

    make check-floorplan LEVEL=sct_tile   # utilization, keep-outs, pin sides, macros, chains, layers
    make scan-sim LEVEL=sct_tile          # scan shift through every chain (also LEVEL=hoya_sct)
    make reset-sim                        # four-state reset simulation in Icarus
    make stage-balance                    # tile's multiply-to-accumulate stage slacks
    make markers-read                     # the top's marker reader on a written and a broken report
    make vt-mix                           # SLVT share of the whole macro
    make flat-inputs                      # each level's netlist and parasitics, for the flat checks
    make flat-clock                       # insertion and skew over all flip-flops, flat
    make flat-timing                      # flat timing across the hierarchy, by class of path
    make check-macro-views                # LEF, Liberty and SDCs of the macro against the routed top

The test command is `make test`. `.ci/run` runs it and `make ci-flow` (the
tile through placement, its floorplan and scan targets, and the early
sign-off of both levels).

## Documents

- `doc/specification.rst`: the specification, with the pipeline, sizes,
  budgets, floorplan and clocking.
- `doc/interface.rst`: ports, packets, configuration, drain order and reset,
  complete enough to verify from.
- `doc/integration.rst`: the macro's hand-off views, pins, clock, port
  timing, power, reset and scan, for the chip team.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `runs/`: the table of runs and the record of each run that decided
  something.
