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

![Placed top (run rel-5, commit 1a1ac52, converted as `make pictures` does): feature SRAMs in the west column, coordinate SRAMs, control and the weight stages in the band, the 4 x 4 tile array in the east with a lane of row registers along tile column 0 in each channel and the tiles' input drivers in the channel crossings, the drain FIFO and collectors in the strip below it](runs/hoya_sct_placed.png)

This is **release 1.0**, and the design is **not signed off**. The tile
passes its sign-off run. The top is routed with the current RTL (the
finder of 1a1ac52; 1e48a88 only moves declarations) and fails its sign-off
run on the closure items below, each of which stands with its figure in
`signoff/pending`.

- **Release run rel-5** (`make signoff` on an empty build folder; tile at
  2aef480, whose tile inputs are rel-4's; top at 1a1ac52; record
  `runs/top_rel5.rst`) built both levels from the sources to GDS, with
  every RTL change below, the flow of runs top-t25 to top-t27 and the
  SRAM clock chains of 979e8b6.
- **Tile**: rebuilt in rel-5, `SIGNOFF PASS sct_tile` (setup +152.7 ps at
  SS, hold +5.1 ps at FF), and its floorplan, scan and stage-balance
  checks pass (stage spread 51.8 ps). `make reset-sim` failed in rel-5
  on an Icarus compile of the finder engine and passes at 1e48a88.
- **Top**: routed in rel-5 with 61 router markers (31 against the
  detailed route's strips only, 21 between a net and a tile at ten places
  at the tiles' edges, none at a tile clock pin, and 9 Rect_Only on two
  clock nets). The flow's own extraction reads setup -27.1 ps at SS and
  hold -41.8 ps at FF, and the clock over all flip-flops at 613.8 ps of
  insertion and 150.8 ps of skew at SS, against 600 and 100; the latest
  registers are the weight distribution's row registers. `make
  signoff-top` in rel-5: LVS traces every net; open: slack (setup
  -50.6 ps at SS on scan inputs into tiles, hold -41.8 ps at FF at the
  weight distribution's row registers), clocks (port register skew up to
  80.7 ps against 50; the clock slew passes), electrical (68 slew pins at
  SS), static IR drop (3.39% against 2.2%), DRC (24 markers on M6 and M7)
  and routing (30 markers in the check's own read); the fault check
  failed on the Icarus compile of the finder engine, and `signoff run
  --only faults,equiv,rtl` at 1e48a88 passes all three; the other 23
  checks pass and the record check wrote the figures to
  `runs/signoff.csv`: `SIGNOFF FAIL hoya_sct`. `make
  flat-clock` fails (613.8 ps and 137.6 ps skew at SS), and `make
  flat-timing` reads setup -37.6 ps at SS and hold -41.8 ps at FF in func
  mode.
- **Hand-off views**: `make macro-views` builds them from rel-5's routed
  top, and `make check-macro-views` passes on them (integration notes,
  section 5).
- **RTL**: frozen at 1164a8e (latency 9 cycles), with five changes since,
  each made for a failing test: the tile chains' scan outputs gated by
  `scan_en` (5e456a8); `drain_last` and `drain_status` low whenever
  `drain_valid` is, also in a reset (2a82027, `test=reset_drain`); in a
  block's first window each merge list starts where a binary search of the
  coordinate list finds its first target (0a2fb0f, `test=masks`); a slot
  that a list passes 16 pairs on before its first target in range, or 48
  pairs on after it, takes the same search for its own target and the list
  resumes there, so a block at the coordinate range's edge ends (8329fd7,
  `test=limits`); and a slot moves its merge ahead in its first compare, to
  its own entry's pair (offsets 12 to 26) or to a prediction from the
  outputs' distance or the previous pointers' stride, which its first
  compare checks (1a1ac52, `test=masks`), so full residency takes one
  weight beat a cycle also where a window's outputs or their neighbours lie
  far apart in the list. None of the last three changes the hit latency.
  A later commit (1e48a88) only moves three declarations of the finder
  engine ahead of their first use, which Icarus needs.
- **ECO stages**: two stages on the routed database stand outside the
  build's chain and CI. The hold ECO (`make hoya_sct-eco`,
  `flow/hoya_sct/eco.tcl`) last ran at commit 0e771ff, on top-t6's route
  (run top-e3, stopped before its route ended), and has not run on a later
  top. The marker stage (`make hoya_sct-markers`,
  `flow/hoya_sct/markers.tcl`) ran at commit 490ee4a on top-t25's route
  (run top-t26) and left 10 of the 14 markers, with net53 still shorted to
  a neighbouring net at tile 14; it has not run on rel-4's or rel-5's
  route.

![Routed top (run rel-5, final stage at commit 1a1ac52, converted as `make pictures` does): signal layers M2 to M7; the drain runs south over the tile array on M7 and the channels between tile rows carry the lanes](runs/hoya_sct_routed.png)

## Targets and measured results

Figures come from the commit and run named in each row; `runs/runs.csv`
keeps the table of runs and `runs/*.rst` the records, with the figures of
earlier runs.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Function, bit-exact to the model | every run passes | 15 of 15 runs pass, with the full-residency cube, slab, gap, straddle, jump and apart cases and the blocks at the coordinate range's edges | 1a1ac52 (rel-5 top sign-off); 1e48a88 (`make test` in CI on a clean clone, with `jump_4_5`) | closed on RTL |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30, 18 of 20 (two reset mutants that no port can tell apart, argued in the specification); top: the mutation items pass with no survivor at 1e48a88; at 1a1ac52 one mutant (the leading flag held low at a list's start) had survived, which `jump_4_5` catches | tile: 2aef480, rel-5 tile sign-off; top: 1e48a88 (`make test` in CI on a clean clone) | closed |
| RTL line and branch coverage | 90% | tile and top pass the coverage check, with 2 and 3 of the top's 516 points excluded, each with its reason | 2aef480 (tile) and 1a1ac52 (top), rel-5 sign-off | closed |
| Gate-level runs | every run passes | 24 of 24 on the tile's netlist; 24 of 24 on the top's final netlist | 2aef480 (tile), 1a1ac52 (top), rel-5 sign-off | closed |
| Throughput at full residency | 8.0 cycles a pair | 8.0000 (testbench, workload run); one weight beat a cycle from first to last in the cube, slab, gap, straddle, jump, apart and spread cases of `test=masks` (full windows with voxels between or inside them that are no output's neighbour, or with outputs or neighbours far apart in the list) | 1a1ac52, rel-5 top sign-off | closed |
| Throughput over whole blocks, load included | recorded | 8.4482 | 1a1ac52, rel-5 top sign-off | recorded |
| Sparse throughput | recorded | 53.76 cycles a pair | 1a1ac52, rel-5 top sign-off | recorded |
| Latency, SRAM address to accumulator | 11 cycles | 9 (held by assertions) | fda4b58 | closed |
| Tile size | about 25,000 cells | 25,700 synthesized | 2aef480, rel-5 | closed |
| Top's own size | about 17,000 cells; the sign-off's size check allows 1.5 times the configuration's 34,000 | 36,149 cells with the 24 macros synthesized; the sign-off's size check passes | 1a1ac52, rel-5 | over the estimate, inside the check |
| Tile setup and hold, routed | 0 | +152.7 ps SS, +5.1 ps hold FF (sign-off) | 2aef480, rel-5 | closed in the tile |
| Top setup slack at placement | -50 ps | +13.8 ps (after the placement's repair) | 1a1ac52, rel-5 | closed |
| Top global-route overflow | 0 before detailed routing | 0 in the routes of the global route stage | 1a1ac52, rel-5 | closed |
| Stage balance, multiply to accumulate | within 60 ps | 51.8 ps routed (`make stage-balance`) | 2aef480, rel-5 | closed |
| Clone list | each clone with fanout and slack before and after | 73 registers into 304 flip-flops, worst slack through them 175.6 ps before and 224.8 ps after, at SS on placement (runs/rel2_clone_list.txt) | 4adf5ff, rel-2 | delivered |
| Chains | at most 400 flip-flops | tile 394; top's own 378 (`make check-floorplan`) | 2aef480 and 1a1ac52, rel-5 | closed |
| Scan shift through every chain | every chain passes | tile 12 of 12; top 216 of 216, 78,298 flip-flops, on the routed netlists (`make scan-sim`) | 2aef480 and 1a1ac52, rel-5 | closed |
| Four-state reset simulation | no control output unknown | failed to compile in rel-5 (Icarus, finder engine of 1a1ac52); passes at 1e48a88 (`make reset-sim`, 309 signals over 200 cycles) | 1e48a88 | closed |
| Tile clock | 200 ps plan, 100 ps skew | 177.8 ps mean, 52.6 ps at SS; inside the top 176.1 to 181.1 ps, skew 52.7 ps (`make flat-clock`) | 2aef480 and 1a1ac52, rel-5 | closed in the tile |
| Macro clock, flat over all flip-flops | 600 ps, 100 ps skew | 613.8 ps, 137.6 ps at SS; 436.1 ps, 140.4 ps at FF (`make flat-clock`, 78,298 flip-flops); the latest of the top's registers are the weight distribution's row registers | 1a1ac52, rel-5 | open |
| Tile clock pins, top's tree | about 370 ps, within 20 ps, at SS | 353.4 to 365.5 ps, 12.1 ps apart, routed and extracted (`make flat-clock`) | 1a1ac52, rel-5 | closed |
| Port register skew | 50 ps | 77.1 ps SS, 80.5 ps TT, 80.7 ps FF (sign-off), at 6 of 798 port registers, the latest `u_broadcast.g_row[3].row_q[29]` | 1a1ac52, rel-5 | open |
| Clock slew | 60 ps | the sign-off's clock slew items pass | 1a1ac52, rel-5 | closed |
| SLVT share | at most 25% of cells | 11.70% of 552,088 cells (routed tile and top, `make vt-mix`) | 2aef480 and 1a1ac52, rel-5 | closed |
| Static IR drop | 0.8% tile, 2.2% top | tile passes its IR check; top 3.39% VDD, 2.96% VSS, in the band among the weight distribution's clock buffers | 2aef480 and 1a1ac52, rel-5 | open at the top |
| DRC, routing, LVS of the tile | no marker | 0, 0, pass | 2aef480, rel-5 | closed |
| Top routed | no router marker | 61 markers after 30 rounds: 31 against the detailed route's strips only, 21 between a net and a tile at ten places at the tiles' west edges, 9 Rect_Only on two clock nets; 30 in the sign-off's read; LVS traces every net; DRC 24 markers on M6 and M7 (4 bends on a tile clock net, 20 widths of an even multiple of the minimum) | 1a1ac52, rel-5 | open |
| Top timing, extracted | 0 | sign-off: setup -50.6 ps at SS on 25 endpoints (scan inputs into tile scan ports, func mode); hold -41.8 ps at FF on 336 endpoints, -20.9 ps at TT on 19 (row registers of the weight distribution) and -6.7 ps at SS on 1 (`wgt_last`); every output within its budget; flat (`make flat-timing`): func SS setup -37.6 ps, hold -8.8 ps; func FF hold -41.8 ps | 1a1ac52, rel-5 | open |
| Slew | 320 ps, the kit's limit | 68 pins over at SS (worst 499.4 ps), 34 at TT, 25 at FF; capacitance passes | 1a1ac52, rel-5 | open |
| RTL freeze | declared | frozen at 1164a8e, latency 9 cycles; since then scan outputs of the tile chains gated by `scan_en`; drain flags low with `drain_valid` in a reset (`test=reset_drain`); first-window merge lists started by a binary search (`test=masks`); a slot that its list walks 16 pairs on before its first target in range, or 48 after, takes the same search for its own target (`test=limits`); a slot moves its merge to its own entry or a checked prediction (`test=masks`) | 1164a8e; 5e456a8; 2a82027; 0a2fb0f; 8329fd7; 1a1ac52 | closed |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, tile database | built by `make macro-views` from rel-5; `make check-macro-views` passes: port timing of the models within 2.3 ps of the routed top's, and the six stand-alone SDCs give the sign-off's slacks (0.000 ps apart); built ahead of the release run's own view step into a separate folder from the same routed top | 1a1ac52, rel-5 | built, check passes |
| Clean rebuild of both levels | `make signoff` from a clean checkout | rel-5: `make signoff` on an empty build folder built both levels to GDS and ran every step; tile signed off; reset-sim failed (mended at 1e48a88); the top's sign-off FAILS as in the Sign-off row | 2aef480 and 1a1ac52, rel-5 | rebuilt; top not signed off |
| Sign-off | SIGNOFF PASS, both levels | tile SIGNOFF PASS; top SIGNOFF FAIL in rel-5: 23 passed; failed faults (the Icarus compile; `signoff run --only faults,equiv,rtl` at 1e48a88 passes all three); open routing, IR, DRC, slack, clocks, electrical, each in `signoff/pending` | 2aef480 and 1a1ac52, rel-5 | open at the top |

## Known weaknesses

- The finder reaches a slot's targets quickly where they lie apart in step
  with their outputs, or evenly apart. Targets that lie apart irregularly
  inside one window are still walked at one pair a cycle, with the far
  jump after 16 or 48 pairs, so such a full window can fall below one
  weight beat a cycle. No case of that kind is in the testbench, and the
  loss was not measured.
- A prediction that lies past its target costs its slot about six cycles,
  the move and the return. In `apart_4_13` every slot of window 1 on
  offset 4 returns, and the case keeps full rate.
- The 48-pair threshold was chosen at 8329fd7 on 48 blocks built for the
  choice and not kept; on one of them (a 3 x 3 x 3 box) it took 775 cycles
  against 768 before 8329fd7. It was not measured again at 1a1ac52.
- `jump_4_5` catches a leading flag held low at a list's start by its
  timing alone, with 16 cycles of margin each way.
- In rel-5, `make reset-sim` failed because Icarus would not elaborate the
  finder engine of 1a1ac52; it passes with the declarations moved (1e48a88).

## Building

The project needs the tools installed on its build machine: OpenROAD and
OpenSTA (`sta`), Yosys (with `read_slang`), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator 5, Icarus Verilog 13,
KLayout, ImageMagick (`convert`, for the small pictures only) and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off. Make `build/` a link to a scratch folder before the first run.
Flow runs are pinned at 8 threads (`THREADS`).

    make test               # testbench, mutants, coverage and lock of both levels (the CI test)
    make tile-final         # tile: synthesis to GDS, with the stage-balance stage
    make tile-views         # tile: LEF and Liberty at SS, TT and FF for the top
    make hoya_sct-place     # top: synthesis, floorplan, grid, scan, placement
    make hoya_sct-congestion  # top: global route of the placement, for judgment
    make hoya_sct-final     # top: clock tree, routes, final database and GDS
    make hoya_sct-eco       # top: hold ECO on the routed database (not in the chain)
    make hoya_sct-markers   # top: the nets of the router's markers routed again (not in the chain)
    make signoff            # both levels to GDS, both sign-off runs, every own check
    make macro-views        # hand-off views of the routed macro in build/macro_views

`make signoff` is the release run. Once the tile is built, the tile's
sign-off run and checks go on beside the top's flow (on `SIDE_CPUS`, log in
`build/checks/signoff_tile.log`), and the top's own checks beside its
sign-off run (`build/checks/signoff_checks.log`). Every step runs even when
an earlier one fails, and the target ends with the list of failed steps.
In release run rel-5, at 8 threads, the tile took 35 minutes from
synthesis to GDS and its sign-off about 19 minutes at `-j 6`; the top took
22 minutes from synthesis to its clock tree, 68 minutes for the global
route stage (484 delay cells), 80 minutes for the detailed route (34.7 GB
at its peak) and 3 minutes for the final stage and GDS, and its sign-off
run 76 minutes at `-j 10`. A detailed route of the top and a sign-off run
of the top do not fit side by side in 47 GB.

The project's own checks, for what the sign-off command does not measure:

    make check-floorplan LEVEL=sct_tile   # utilization, keep-outs, pin sides, macros, chains, layers
    make scan-sim LEVEL=sct_tile          # scan shift through every chain (also LEVEL=hoya_sct)
    make reset-sim                        # four-state reset simulation in Icarus
    make stage-balance                    # tile's multiply-to-accumulate stage slacks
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
