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

![Placed top (run top-t27a, a development build of commit b843376, whose placement stages equal babc1d2's, converted as `make pictures` does): feature SRAMs in the west column, coordinate SRAMs, control and the weight stages in the band, the 4 x 4 tile array in the east with a lane of row registers along tile column 0 in each channel and the tiles' input drivers in the channel crossings, the drain FIFO and collectors in the strip below it](runs/hoya_sct_placed.png)

This is **release 1.0**, and the design is **not signed off**. The tile
passes its sign-off run. The top is routed with the current RTL and fails
its sign-off run on the items below, each of which stands with its figure
in `signoff/pending`.

- **Tile**: run tile-r4 (built at 703534c, balance and final stages at
  091e428; record `runs/tile_r4.rst`): `SIGNOFF PASS sct_tile` at
  091e428, a54c642 and f0a9109 (`make signoff-tile`).
- **Top**: run top-t25, a development build on tile-r4's tile (synthesis
  at 0a2fb0f, global placement to the global route stage at 30e4e2b,
  detailed route, final stage and sign-off at f0a9109, whose flow files
  equal 30e4e2b's; record `runs/top_t24.rst`). `make signoff-top`:
  SIGNOFF FAIL. It fails LVS on one router short, and the open items
  routing (14 router markers at tile edges and on two wide clock nets),
  slack (setup -69.1 ps at SS on scan inputs into two tiles; hold -21.9 ps
  at SS and -21.3 ps at FF on weight inputs), clocks (clock slew at 4 pins
  at TT), electrical (69 pins over the slew limit at SS), static IR drop
  (3.22% against 2.2%) and DRC (13 markers on M6: 2 bends on a wide clock
  net where the router left markers too, and 11 wrong-way widths not traced
  to their nets). Its other 23 checks pass, among them equivalence, the
  bench, gate-level runs, mutants, crossings, SDC, power and the port
  register skew. The flat clock check passes (551.1 ps insertion and
  74.6 ps skew at SS).
- **Hand-off views**: `make macro-views` builds them from top-t25, and
  `make check-macro-views` passes on them (integration notes, section 5).
- **RTL**: frozen at 1164a8e (latency 9 cycles), with four changes since,
  each made for a failing test: the tile chains' scan outputs gated by
  `scan_en` (5e456a8); `drain_last` and `drain_status` low whenever
  `drain_valid` is, also in a reset (2a82027, `test=reset_drain`); in a
  block's first window each merge list starts where a binary search of the
  coordinate list finds its first target (0a2fb0f, `test=masks`); and a
  list of a later window that passes 16 pairs before its first target in
  range takes the same search (8e5daf3, `test=masks`), so that full
  residency takes one weight beat a cycle in every window. None of the last
  three changes the hit latency.
- **ECO stages**: two stages on the routed database stand outside the
  build's chain and CI. The hold ECO (`make hoya_sct-eco`,
  `flow/hoya_sct/eco.tcl`) last ran at commit 0e771ff, on top-t6's route
  (run top-e3, stopped before its route ended), and was not run on
  top-t25. The marker stage (`make hoya_sct-markers`,
  `flow/hoya_sct/markers.tcl`) ran at commit 490ee4a on top-t25's route
  (run top-t26) and left 10 of the 14 markers, with net53 still shorted to
  a neighbouring net at tile 14.

![Routed top (run top-t27, final stage at commit babc1d2, converted as `make pictures` does): signal layers M2 to M7; the drain runs south over the tile array on M7 and the channels between tile rows carry the lanes](runs/hoya_sct_routed.png)

## Targets and measured results

Figures come from the commit and run named in each row; `runs/runs.csv`
keeps the table of runs and `runs/*.rst` the records, with the figures of
earlier runs.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Function, bit-exact to the model | every run passes | 12 of 12 runs pass, with the reset cases of the drain flags and the full-residency cube, slab and gap cases | 8e5daf3, CI (`make test`) | closed on RTL |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30, 18 of 20 (two reset mutants that no port can tell apart, argued in the specification); top 30 of 30, 20 of 20 | tile: 8e5daf3, tile sign-off; top: 8e5daf3 (`signoff run --only lock,design,bench,mutants,coverage`) | closed |
| RTL line and branch coverage | 90% | tile 100% (91 lines), 100% (12 branches); top 100% (815), 100% (339); after 2 and 3 excluded points, each with its reason | 8e5daf3, tile sign-off and the top's `signoff run --only lock,design,bench,mutants,coverage` | closed |
| Gate-level runs | every run passes | 24 of 24 on the tile's netlist; 24 of 24 on the top's final netlist | f0a9109, tile-r4 and top-t25 | closed |
| Throughput at full residency | 8.0 cycles a pair | 8.0000 (testbench, workload run); one weight beat a cycle from first to last in the cube, slab and gap cases of `test=masks` (the gap cases have full windows with voxels between them that are no output's neighbour) | 8e5daf3, CI (`make test`) | closed |
| Throughput over whole blocks, load included | recorded | 8.4482 | f0a9109, top-t25 sign-off | recorded |
| Sparse throughput | recorded | 53.76 cycles a pair | f0a9109, top-t25 sign-off | recorded |
| Latency, SRAM address to accumulator | 11 cycles | 9 (held by assertions) | fda4b58 | closed |
| Tile size | about 25,000 cells | 25,700 synthesized | 735e912, tile-r3 | closed |
| Top's own size | about 17,000 cells (limit 34,000) | 33,908 standard cells and 24 macros synthesized; the sign-off's size check passes, 92 cells inside the limit | 0a2fb0f, top-t24 and top-t25 | over the estimate |
| Tile setup and hold, routed | 0 | +152.8 ps SS, +5.1 ps hold FF; +1.5 ps hold at FF flat inside the top (`make flat-timing`) | 091e428, tile-r4; f0a9109, top-t25 | closed |
| Top setup slack at placement | -50 ps | +22.4 ps | 30e4e2b, top-t25 | closed |
| Top global-route overflow | 0 before detailed routing | 0 in all six routes of the global route stage | 30e4e2b, top-t25 | closed |
| Stage balance, multiply to accumulate | within 60 ps | 51.9 ps routed (`make stage-balance`) | 091e428, tile-r4 | closed |
| Clone list | each clone with fanout and slack before and after | 73 registers into 304 flip-flops, worst slack through them 175.6 ps before and 224.8 ps after, at SS on placement (runs/rel2_clone_list.txt) | 4adf5ff, rel-2 | delivered |
| Chains | at most 400 flip-flops | tile 394; top's own 368 (`make check-floorplan`) | 4adf5ff, rel-2; f0a9109, top-t25 | closed |
| Scan shift through every chain | every chain passes | tile 12 of 12; top 216 of 216, 78,040 flip-flops, on the routed netlists (`make scan-sim`) | 4adf5ff, rel-2; f0a9109, top-t25 | closed |
| Four-state reset simulation | no control output unknown | pass | 4adf5ff, rel-2 (`make reset-sim`) | closed |
| Tile clock | 200 ps plan, 100 ps skew | 178.0 ps, 52.2 ps at SS; inside the top 178.5 to 181.8 ps, skew 52.7 ps (`make flat-clock`) | 735e912, tile-r3; f0a9109, top-t25 | closed in the tile |
| Macro clock, flat over all flip-flops | 600 ps, 100 ps skew | 551.1 ps, 74.6 ps at SS; 375.1 ps, 81.2 ps at FF (`make flat-clock`, 78,040 flip-flops) | f0a9109, top-t25 | closed |
| Tile clock pins, top's tree | about 370 ps, within 20 ps, at SS | 350.5 to 369.8 ps, 19.3 ps apart, routed and extracted (`make flat-clock`) | f0a9109, top-t25 | closed |
| Port register skew | 50 ps | 35.1 ps SS, 28.8 ps TT, 26.4 ps FF (sign-off) | f0a9109, top-t25 | closed |
| Clock slew | 60 ps | 106.1 ps at TT at 4 of 8,808 clock pins (sign-off) | f0a9109, top-t25 | open |
| SLVT share | at most 25% of cells | 11.80% of 548,428 cells (routed tile and top, `make vt-mix`) | f0a9109, top-t25 | closed |
| Static IR drop | 0.8% tile, 2.2% top | tile 0.31%; top 3.22% VDD, 3.03% VSS, in the band near the weight distribution's stage registers | 735e912, tile-r3; f0a9109, top-t25 | open at the top |
| DRC, routing, LVS of the tile | no marker | 0, 0, pass | f0a9109, tile-r4 | closed |
| Top routed | no router marker | 14 markers after 30 rounds (8 at the tiles' west edges where nets enter the tile's M6 obstruction, 6 Rect_Only on two wide clock nets); LVS fails on one of the shorts (net53 to tile_in_14_490_net); DRC 13 markers on M6 | f0a9109, top-t25 | open |
| Top timing, extracted | 0 | sign-off: setup -69.1 ps at SS on 21 endpoints (scan inputs into tiles 1 and 3, func mode); hold -21.9 ps at SS on 59, -18.2 ps at TT on 47, -21.3 ps at FF on 164 (weight inputs into the weight distribution's port registers); every output within its budget; flat (`make flat-timing`): setup -49.1 ps at SS, hold -21.1 ps at FF | f0a9109, top-t25 | open |
| Slew | 320 ps, the kit's limit | 69 pins over at SS (worst 466.3 ps), 38 at TT, 22 at FF | f0a9109, top-t25 | open |
| RTL freeze | declared | frozen at 1164a8e, latency 9 cycles; since then scan outputs of the tile chains gated by `scan_en`; drain flags low with `drain_valid` in a reset (`test=reset_drain`); first-window merge lists started by a binary search (`test=masks`); later-window lists that start far behind their first target take the same search (`test=masks`) | 1164a8e; 5e456a8; 2a82027; 0a2fb0f; 8e5daf3 | closed |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, tile database | built by `make macro-views` from top-t25; `make check-macro-views` passes: LEF equal to the database (1,215 pins), the models' setup and hold equal to the routed top's and their clock-to-output within 1.8 ps, and the six stand-alone SDCs give the sign-off's slacks (24 figures, 0.000 ps apart) | f709c45 (view sources as f0a9109), top-t25 | built, check passes |
| Clean rebuild of both levels | `make signoff` from a clean checkout | tile to GDS, its sign-off and own checks passed in rel-2 and rel-3; the top stopped in its global route in both; top-t25 is a development build, not a `make signoff` run | 4adf5ff, rel-2; 0a9a932, rel-3 | open at the top |
| Sign-off | SIGNOFF PASS, both levels | tile SIGNOFF PASS; top SIGNOFF FAIL: LVS fails, routing, slack, clocks, electrical, IR and DRC open, 23 checks pass | f0a9109, tile-r4 and top-t25 | open at the top |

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
On the build machine of runs tile-r4 and top-t25, at 8 threads, the tile
took 49 minutes from synthesis to GDS and its sign-off about 30 minutes;
the top took 27 minutes from synthesis to its clock tree, 36 minutes for
the global route stage, 76 minutes for the detailed route (30.2 GB at its
peak) and 13 minutes for the final stage and GDS, and its sign-off run
1 h 27 min at `-j 10`. A detailed route of the top and a sign-off run of
the top do not fit side by side in 47 GB.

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
