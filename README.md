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

![Placed top (run rel-4, commit ad32058, converted as `make pictures` does): feature SRAMs in the west column, coordinate SRAMs, control and the weight stages in the band, the 4 x 4 tile array in the east with a lane of row registers along tile column 0 in each channel and the tiles' input drivers in the channel crossings, the drain FIFO and collectors in the strip below it](runs/hoya_sct_placed.png)

This is **release 1.0**, and the design is **not signed off**. The tile
passes its sign-off run. The top is routed with the current RTL and fails
its sign-off run on the items below, each of which stands with its figure
in `signoff/pending`.

- **Release run rel-4** (`make signoff` on an empty build folder; tile at
  babc1d2, top at ad32058, whose only change of a build input is the top's
  stamp list; record `runs/top_rel4.rst`) built both levels from the
  sources to GDS, with every RTL change below and the flow of runs top-t25
  to top-t27.
- **Tile**: rebuilt in rel-4, `SIGNOFF PASS sct_tile` (setup +150.9 ps at
  SS, hold +5.2 ps at FF), and all its own checks pass (stage spread
  49.5 ps).
- **Top**: routed in rel-4 with 59 router markers (34 against the
  detailed route's strips only, 19 between a net and a tile at seven
  places at the tiles' edges, two of them at tile clock pins, and 6
  Rect_Only on two wide clock nets). The flow's own extraction reads
  setup -29.2 ps at SS and hold -45.6 ps at FF, and the clock over all
  flip-flops at 670.6 ps of insertion and 208.3 ps of skew at SS, against
  600 and 100: two SRAM clock buffers, 98 and 223 um away, hang on the
  array region's level-0 clock net, whose level-1 buffer then takes
  148.7 ps and clocks 294 of the top's registers after 600 ps.
  `make signoff-top` in rel-4: LVS traces every net (its one failed item
  is the pending row of top-t25's short, since removed); open: slack
  (setup -30.3 ps at SS on scan inputs into tiles, hold -39.8 ps at FF on
  the late branch's row registers), clocks (port register skew up to
  101.0 ps against 50, clock slew 139.9 ps at TT at eight drain
  registers), electrical (52 slew pins at SS), static IR drop (3.25%
  against 2.2%) and DRC (24 markers on M6 and M7); size, design,
  structure, equivalence, bench, coverage, gate-level runs, RTL, mutants,
  crossings, parasitics, corners, grid, power, placement, exceptions,
  constraints, SDC, macros, lock, levels, goals and faults pass (23 in
  all); routing is open (25 markers in the check's own read, at the tile
  edges, two tile clock pins and the two wide clock nets) and the record
  check fails, since the cell area (7,615 um2) and setup slack moved from
  top-t25's recorded figures and rel-4 did not renew `runs/signoff.csv`:
  `SIGNOFF FAIL hoya_sct`. `make flat-clock`
  fails (670.6 ps and 198.4 ps skew at SS), and `make flat-timing` reads
  setup -20.8 ps at SS and hold -39.8 ps at FF in func mode.
- **Hand-off views**: `make macro-views` builds them from rel-4's routed
  top, and `make check-macro-views` passes on them (integration notes,
  section 5).
- **RTL**: frozen at 1164a8e (latency 9 cycles), with four changes since,
  each made for a failing test: the tile chains' scan outputs gated by
  `scan_en` (5e456a8); `drain_last` and `drain_status` low whenever
  `drain_valid` is, also in a reset (2a82027, `test=reset_drain`); in a
  block's first window each merge list starts where a binary search of the
  coordinate list finds its first target (0a2fb0f, `test=masks`); and a
  slot that a list passes 16 pairs on before its first target in range, or
  48 pairs on after it, takes the same search for its own target and the
  list resumes there (8329fd7, `test=masks` and `test=limits`), so that
  full residency takes one weight beat a cycle in every window and a block
  at the coordinate range's edge ends. None of the last three changes the
  hit latency.
- **ECO stages**: two stages on the routed database stand outside the
  build's chain and CI. The hold ECO (`make hoya_sct-eco`,
  `flow/hoya_sct/eco.tcl`) last ran at commit 0e771ff, on top-t6's route
  (run top-e3, stopped before its route ended), and has not run on a later
  top. The marker stage (`make hoya_sct-markers`,
  `flow/hoya_sct/markers.tcl`) ran at commit 490ee4a on top-t25's route
  (run top-t26) and left 10 of the 14 markers, with net53 still shorted to
  a neighbouring net at tile 14; it has not run on rel-4's route.

![Routed top (run rel-4, final stage at commit ad32058, converted as `make pictures` does): signal layers M2 to M7; the drain runs south over the tile array on M7 and the channels between tile rows carry the lanes](runs/hoya_sct_routed.png)

## Targets and measured results

Figures come from the commit and run named in each row; `runs/runs.csv`
keeps the table of runs and `runs/*.rst` the records, with the figures of
earlier runs.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Function, bit-exact to the model | every run passes | 12 of 12 runs pass, with the reset cases of the drain flags, the full-residency cube, slab, gap, straddle and jump cases and the blocks at the coordinate range's edges | 1652e78 (`signoff run --only lock,design,bench,mutants,coverage`) | closed on RTL |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30, 18 of 20 (two reset mutants that no port can tell apart, argued in the specification); top 30 of 30, 20 of 20 | tile: 8e5daf3, tile sign-off; top: 1652e78 (`signoff run --only lock,design,bench,mutants,coverage`) | closed |
| RTL line and branch coverage | 90% | tile 100% (91 lines), 100% (12 branches); top 100% (823), 100% (347); after 2 and 3 excluded points, each with its reason | tile: 8e5daf3, tile sign-off; top: 1652e78 (`signoff run --only lock,design,bench,mutants,coverage`) | closed |
| Gate-level runs | every run passes | 24 of 24 on the tile's netlist; 24 of 24 on the top's final netlist | babc1d2 (tile), ad32058 (top), rel-4 sign-off | closed |
| Throughput at full residency | 8.0 cycles a pair | 8.0000 (testbench, workload run); one weight beat a cycle from first to last in the cube, slab, gap, straddle and jump cases of `test=masks` (full windows with voxels between or inside them that are no output's neighbour) | 1652e78 (`signoff run --only lock,design,bench,mutants,coverage`) | closed |
| Throughput over whole blocks, load included | recorded | 8.4482 | babc1d2, rel-4 tile sign-off | recorded |
| Sparse throughput | recorded | 53.76 cycles a pair | babc1d2, rel-4 tile sign-off | recorded |
| Latency, SRAM address to accumulator | 11 cycles | 9 (held by assertions) | fda4b58 | closed |
| Tile size | about 25,000 cells | 25,700 synthesized | babc1d2, rel-4 | closed |
| Top's own size | about 17,000 cells; the sign-off's size check allows 1.5 times the configuration's 34,000 | 34,269 cells with the 24 macros synthesized; the sign-off's size check passes | ad32058, rel-4 | over the estimate, inside the check |
| Tile setup and hold, routed | 0 | +150.9 ps SS, +5.2 ps hold FF (sign-off); flat inside the top not reported when this was written (`make flat-timing` still running) | babc1d2, rel-4 | closed in the tile |
| Top setup slack at placement | -50 ps | +10.2 ps (after the placement's repair) | ad32058, rel-4 | closed |
| Top global-route overflow | 0 before detailed routing | 0 in all six routes of the global route stage | ad32058, rel-4 | closed |
| Stage balance, multiply to accumulate | within 60 ps | 49.5 ps routed (`make stage-balance`) | babc1d2, rel-4 | closed |
| Clone list | each clone with fanout and slack before and after | 73 registers into 304 flip-flops, worst slack through them 175.6 ps before and 224.8 ps after, at SS on placement (runs/rel2_clone_list.txt) | 4adf5ff, rel-2 | delivered |
| Chains | at most 400 flip-flops | tile 394; top's own 368 (`make check-floorplan`) | babc1d2 and ad32058, rel-4 | closed |
| Scan shift through every chain | every chain passes | tile 12 of 12; top 216 of 216, 78,054 flip-flops, on the routed netlists (`make scan-sim`) | babc1d2 and ad32058, rel-4 | closed |
| Four-state reset simulation | no control output unknown | pass | babc1d2, rel-4 (`make reset-sim`) | closed |
| Tile clock | 200 ps plan, 100 ps skew | 178.0 ps, 52.2 ps at SS; inside the top 175.8 to 180.6 ps, skew 52.4 ps (`make flat-clock`) | babc1d2 and ad32058, rel-4 | closed in the tile |
| Macro clock, flat over all flip-flops | 600 ps, 100 ps skew | 670.6 ps, 198.4 ps at SS; 471.1 ps, 177.6 ps at FF (`make flat-clock`, 78,054 flip-flops): 294 of the top's registers after 600 ps behind the array region's level-1 buffer, whose level-0 net also feeds two SRAM clock buffers 98 and 223 um away | ad32058, rel-4 | open |
| Tile clock pins, top's tree | about 370 ps, within 20 ps, at SS | 352.4 to 371.1 ps, 18.7 ps apart, routed and extracted (`make flat-clock`) | ad32058, rel-4 | closed |
| Port register skew | 50 ps | 97.1 ps SS, 100.5 ps TT, 101.0 ps FF (sign-off), at 6 of 800 port registers, the latest `u_broadcast.g_row[3].row_q[5]` on the late branch (mean arrivals 504.8, 386.5 and 320.6 ps) | ad32058, rel-4 | open |
| Clock slew | 60 ps | 139.9 ps at TT at 8 of 8,822 clock pins (`u_drain.g_column[3].row_q[1]`, sign-off) | ad32058, rel-4 | open |
| SLVT share | at most 25% of cells | 11.64% of 549,311 cells (routed tile and top, `make vt-mix`) | babc1d2 and ad32058, rel-4 | closed |
| Static IR drop | 0.8% tile, 2.2% top | tile 0.31%; top 3.25% VDD, 2.94% VSS, in the band among the weight distribution's stage registers | babc1d2 and ad32058, rel-4 | open at the top |
| DRC, routing, LVS of the tile | no marker | 0, 0, pass | babc1d2, rel-4 | closed |
| Top routed | no router marker | 59 markers after 30 rounds: 34 against the detailed route's strips only, 19 between a net and a tile at seven places at the tiles' west edges and at the clock pins of tiles 1 and 5, 6 Rect_Only on two wide clock nets; LVS traces every net (its only failed item is top-t25's pending row, since removed); DRC 24 markers on M6 and M7 (2 bends on a wide clock net, 22 widths of an even multiple of the minimum) | ad32058, rel-4 | open |
| Top timing, extracted | 0 | sign-off: setup -30.3 ps at SS on 35 endpoints (scan inputs into tile scan ports, func mode); hold -39.8 ps at FF on 272 endpoints and -7.6 ps at TT on 6 (row registers of the feature broadcast and the weight distribution), hold at SS met; every output within its budget; flat (`make flat-timing`): func SS setup -20.8 ps, hold +1.6 ps; the other modes and corners not reported when this was written | ad32058, rel-4 | open |
| Slew | 320 ps, the kit's limit | 52 pins over at SS (worst 456.0 ps), 28 at TT, 20 at FF; 1 to 2 pins over the capacitance limit | ad32058, rel-4 | open |
| RTL freeze | declared | frozen at 1164a8e, latency 9 cycles; since then scan outputs of the tile chains gated by `scan_en`; drain flags low with `drain_valid` in a reset (`test=reset_drain`); first-window merge lists started by a binary search (`test=masks`); a slot that its list walks 16 pairs on before its first target in range, or 48 after, takes the same search for its own target (`test=masks`, `test=limits`) | 1164a8e; 5e456a8; 2a82027; 0a2fb0f; 8329fd7 | closed |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, tile database | built by `make macro-views` from rel-4; `make check-macro-views` passes: LEF equal to the database (1,215 pins), the models' setup and hold equal to the routed top's and their clock-to-output within 1.9 ps, and the six stand-alone SDCs give the sign-off's slacks (24 figures, 0.000 ps apart); built ahead of the release run's own view step into a separate folder from the same routed top | ad32058, rel-4 | built, check passes |
| Clean rebuild of both levels | `make signoff` from a clean checkout | rel-4: `make signoff` on an empty build folder built both levels to GDS and ran every step; tile signed off and its checks passed; the top's flow ended, its sign-off FAILS as in the Sign-off row | babc1d2 and ad32058, rel-4 | rebuilt; top not signed off |
| Sign-off | SIGNOFF PASS, both levels | tile SIGNOFF PASS; top SIGNOFF FAIL in rel-4: 23 passed; failed lvs (only on a stale pending row, since removed) and record (figures moved, not renewed); open routing, IR, DRC, slack, clocks, electrical | babc1d2 and ad32058, rel-4 | open at the top |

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
In release run rel-4, at 8 threads, the tile took 45 minutes from
synthesis to GDS and its sign-off about 20 minutes at `-j 6`; the top took
26 minutes from synthesis to its clock tree, 61 minutes for the global
route stage (951 delay cells), 99 minutes for the detailed route (33.0 GB
at its peak) and 3 minutes for the final stage and GDS, and its sign-off
run 1 h 43 min at `-j 10`. A detailed route of the top and a sign-off run of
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
