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

![Placed top (run top-t25, a development build of commit 30e4e2b, converted as `make pictures` does): feature SRAMs in the west column, coordinate SRAMs, control and the weight stages in the band, the 4 x 4 tile array in the east with a lane of row registers along tile column 0 in each channel and the tiles' input drivers in the channel crossings, the drain FIFO and collectors in the strip below it](runs/hoya_sct_placed.png)

This is **release 1.0**, and the design is **not signed off**. The
release run rel-2 (`make signoff` on a clean checkout, continued at commit
4adf5ff after a revert; record `runs/top_rel2.rst`) rebuilt the tile to GDS
and signed it off (`SIGNOFF PASS sct_tile`, also under `signoff run
--release`), but the top's global route did not end: the repair's
incremental route was still clearing overflow after 42 minutes, so the run
routed no top. The release therefore goes out from the best routed top, run
top-t6 (a development build of commit c73a356 on rel-1's tile), whose views
`make macro-views` builds and `doc/integration.rst` describes. Top-t6's
sign-off fails slack (hold at every corner, worst -47.1 ps at FF, and setup
-19.6 ps on scan inputs in functional mode), clocks (port skew 55.3 ps
against 50), electrical (16 slew pins), static IR drop (3.98% against
2.2%), DRC (wide clock wires) and routing (178 markers); LVS passes. Its
clock reads 596.4 ps insertion and 109.0 ps skew at SS, flat, against
600 ps and 100 ps. Its tile views carried no transition limit at the tile
inputs, so 828 tile input pins over 320 ps went unseen by the repair and
the sign-off; the tile model of commit 01292bb carries a 300 ps limit, and it
took effect in release run rel-3 (commit 0a9a932, record
`runs/top_rel3.rst`), which signed off the tile again but whose top global
route overflowed in the channel between tile rows 1 and 2, where the
placer had gathered the distribution registers of four tile rows. Runs
top-t7 to top-t9 (record `runs/top_t7.rst`) gave each row's registers a lane
beside the tile pins that they drive and cut every placement region to its
cells' size: at its clock tree top-t9 meets setup (+10.5 ps) and hold
(+8.5 ps SS, +5.4 ps FF) on placement estimates, and a three-round
judgment route leaves 6,674 gcells over against 13,894 (what is left
crosses tile column 2), but its first global route still had overflow
after 30 rounds, and the router took the wide rule off a tile tree net.
Runs top-t10 to top-t14 (record `runs/top_t10.rst`) give each tile outside
column 0 the driver of its inputs in the channel crossing at its west
corner, so that no route crosses a tile at the height of its pins, and
run lanes 1 to 4 the width of tile column 0: the three-round judgment
route fell to 649 gcells over (top-t11), and top-t12's first route ended
its 60 rounds with 163 left (one of them in the congestion report, at the
corner of tile 0, the rest in the assignment to layers, mostly M7), with
setup +5.5 ps and hold met after its clock tree. Runs top-t15 to top-t17
(record `runs/top_t15.rst`) found that overflow in strap columns of the
band on the register trees' inner nets, which the router had held to M6
and M7 although the stage marked them as signals: the router marks every
net of the timer's clock network as a clock at each route. With the first
route run before the constraints are read, inner nets up to 50 um on the
signal layers and the longer ones on M6 and M7 (commit 32c48ea), the
first route of top-t16 ended its 60 rounds with 28 gcells over, each by
one wire, 26 of them on three long clock nets; with every inner net on
the signal layers (top-t15) it ended without overflow, but long clock
nets on M2 and M3 put the latest top flip-flop at 998 ps. Top-t18
(commit 76eb74d; record `runs/top_t18.rst`) found those runs under M7
strap pairs, where the router's two-dimensional pass counts M3 and M5
but a net held to M6 and M7 has no track: with the cells of such nets
moved off the strap columns before the first route, it ended without
overflow after 46 rounds, and so did the routes after the repair; the
stage then stalled in its hold window, where each delay cell rerouted
through the whole grid, which commit f692ea2 removes. Top-t19 (commit
f692ea2 to its global route, detailed route and final at 1f33ca6 and
8916261; record `runs/top_t19.rst`) is the first top routed on the new
tile model: its global route stage ended with no gcell over in any of its
seven routes and 678 delay cells, its detailed route left 8 markers (M6
shorts and spacing at the west edges of tiles 2, 4, 6 and 10), and its
sign-off (SIGNOFF FAIL) passes LVS, equivalence and the gate-level runs. Once extracted its clock reads 727.8 ps insertion
and 253.6 ps skew at SS, and hold misses by up to 105.3 ps at FF: the
eight north tiles' clock pins lie within 6.1 ps (415.0 to 421.1 ps), but
in the south half the root net ran 90 um on M5 and the south-west branch
314 um for 93, down to the drain strip and back, so tiles 0 and 4 are
clocked at 539 and 551 ps. The router's two-dimensional stage counts all
layers of a gcell edge together and took those nets, held to M6 and M7,
round edges where M2 and M4 were full. Commit 8fa0cac routes the trunk
and tile tree alone before the detailed route and gives them those
guides; its detailed route (top-t22) was ended twice by the machine's
memory limit beside top-t19's sign-off run, so the change has no routed
figure yet. The RTL is frozen at commit 1164a8e
(latency 9 cycles), with three changes since, each made for a failing
test: the tile chains' scan outputs are gated by `scan_en` (5e456a8),
`drain_last` and `drain_status` are low whenever `drain_valid` is, also in
a reset (2a82027, `test=reset_drain`), and in a block's first window each
merge list starts where a binary search of the coordinate list finds its
first target, so that full residency takes one weight beat a cycle from
the first window on (0a2fb0f, `test=masks`). Neither of the last two
changes the hit latency. With them, the balance stage's undo of a costly
round alone (091e428) and hand-off SDCs that stand alone (f933219), the
tile was rebuilt from synthesis on a new build machine and signed off
again (run tile-r4, `SIGNOFF PASS sct_tile`, record `runs/tile_r4.rst`),
and the top ran from synthesis through its global route (run top-t24,
record `runs/top_t24.rst`): none of its six global routes left a gcell
over and hold is met on the route's estimates, but a scan input of the
top's first own chain misses setup by 213.6 ps, because its pin lay at the
north-east corner, about 475 um east of its chain's head. Commit 30e4e2b
places the pins before the port buffers, which had held them where the
floorplan left them: in top-t25 its global route stage left no gcell over,
with setup +12.2 ps and hold +0.2 ps at FF on the route's estimates and
the tile clock pins within 18.7 ps (406.4 to 425.1 ps at SS); its
detailed route was stopped after two rounds (1,861 markers) to land this
work. No top with these changes has been routed or signed off, so the routed figures below and the hand-off views of top-t6
are of the RTL before them. The open items stand in `signoff/pending`.

![Routed top (run top-t19, final stage of commit 8916261): signal layers M2 to M7; the drain runs south over the tile array on M7 and the channels between tile rows carry the lanes](runs/hoya_sct_routed.png)

## Targets and measured results

Figures come from the commit and run named in each row; `runs/runs.csv`
keeps the table of runs and `runs/*.rst` the records.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Function, bit-exact to the model | every run passes | 12 of 12 runs pass, with the reset cases of the drain flags and the full-residency cube and slab cases | 2597d66, CI (`make test`) | closed on RTL |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 of 30, 18 of 20 (two reset mutants that no port can tell apart, argued in the specification); top 30 of 30, 20 of 20 | 2597d66, CI (`make test`) | closed |
| RTL line and branch coverage | 90% | tile 100% (91 lines), 100% (12 branches); top 100% (797), 100% (327); after 2 and 3 excluded points, each with its reason | 2597d66, CI (`make test`) | closed |
| Gate-level runs | every run passes | 24 of 24 on the tile's netlist (tile-r4); 24 of 24 on the top's final netlist in rel-1, not run on a top netlist since the RTL changes of 2a82027 and 0a2fb0f | a54c642, tile-r4; 950f553, rel-1 | open at the top |
| Throughput at full residency | 8.0 cycles a pair | 8.0000 (testbench, workload run); one weight beat a cycle from first to last in the cube and slab cases of `test=masks` | 2597d66, CI (`make test`) | closed |
| Throughput over whole blocks, load included | recorded | 8.4482 (8.4453 before the first window's search) | 2597d66, CI (`make test`) | recorded |
| Sparse throughput | recorded | 53.76 cycles a pair | 2597d66, CI (`make test`) | recorded |
| Latency, SRAM address to accumulator | 11 cycles | 9 (held by assertions) | fda4b58 | closed |
| Tile size | about 25,000 cells | 25,700 synthesized | 735e912, tile-r3 | closed |
| Top's own size | about 17,000 cells (limit 34,000) | 33,908 standard cells and 24 macros synthesized (`signoff run --only size` passes, 92 cells inside the limit); 33,226 in rel-1, by unit in the specification, section 12 | 0a2fb0f, top-t24; 950f553, rel-1 | over the estimate |
| Tile setup and hold, routed | 0 | +152.8 ps SS, +5.1 ps hold FF (rel-2: +152.7, +5.1); hold 1.8 ps at FF on the same path flat (`make flat-timing`, rel-1 tile in top-t6) | 091e428, tile-r4; c73a356, top-t6 | closed |
| Top setup slack at placement | -50 ps | +16.0 ps (TNS 0); after the clock tree's repair +5.5 ps, hold +5.6 ps SS and 0.0 ps FF; with the new RTL +22.4 ps at placement, -7.6 ps after the clock tree's repair and +12.2 ps at the end of the global route stage, hold +0.2 ps at FF there (top-t25) | 672b174 (lanes; placement otherwise 8b36628), top-t12; 30e4e2b, top-t25 | closed |
| Top global-route overflow | 0 before detailed routing | 0 in top-t6 (first route, repair and delay cells routed incrementally); in rel-2, on a new placement of the same flow, the repair's incremental route had not cleared its overflow after 42 minutes and the run was stopped; in rel-3, the first top on the new tile model, the first route stopped the stage with 366 gcells over after 60 rounds, at both ends of the channel between tile rows 1 and 2, which carried the distribution registers of four rows (runs/top_rel3.rst); in top-t9, with lanes beside the tile pins and fitted regions, a three-round judgment route leaves 6,674 gcells over (top-t7 13,894), about 40 feature nets across tile column 2, and the first route ends 30 rounds with overflow, after which the router took the wide rule off `clknet_clk_tiles_south_west`; the run was stopped in the rounds that followed (runs/top_t7.rst); with each tile's input drivers in its own channel crossing the judgment route leaves 649 (top-t11), and with lanes the width of tile column 0 the first route, capped at 60 rounds, ends with 163 gcells over, one in the congestion report at the corner of tile 0 and the rest in the assignment to layers, mostly M7 (top-t12, runs/top_t10.rst); that M7 overflow lay in strap columns of the band on the register trees' inner nets, which the router held to M6 and M7; with the inner nets up to 50 um on the signal layers the first route ends its 60 rounds with 28 gcells over, each by one wire, 26 of them on three long clock nets held to M6 and M7 (top-t16), and with every inner net on the signal layers it ends with none but puts the latest top flip-flop's clock at 998 ps on the route's estimates (top-t15; runs/top_t15.rst); with the cells of the nets held to M6 and M7 moved off the M7 strap columns, 0 after 46 rounds of the first route and 0 after the repair's two routes (top-t18; runs/top_t18.rst), whose hold window was stopped before its route; top-t19 ended the stage with none in all seven of its routes (first route, two repair routes, four hold windows; runs/top_t19.rst), and top-t24 and top-t25, on the new RTL, with none in all six (runs/top_t24.rst) | c73a356, top-t6; 4adf5ff, rel-2; 0a9a932, rel-3; 14b205f, top-t9; 8b36628, top-t11 and top-t12; 3506c87, top-t15; 32c48ea, top-t16; 76eb74d, top-t18; f692ea2, top-t19; 0a2fb0f, top-t24; 30e4e2b, top-t25 | met in top-t19, top-t24 and top-t25 |
| Stage balance, multiply to accumulate | within 60 ps | 51.9 ps routed (`make stage-balance`; rel-2: 51.8 ps, runs/mission_rel2.rst) | 091e428, tile-r4 | closed |
| Clone list | each clone with fanout and slack before and after | 73 registers into 304 flip-flops, worst slack through them 175.6 ps before and 224.8 ps after, at SS on placement (runs/rel2_clone_list.txt) | 4adf5ff, rel-2 | delivered |
| Chains | at most 400 flip-flops | tile 394, top's own 366 | 4adf5ff, rel-2; c73a356, top-t6 | closed |
| Scan shift through every chain | every chain passes | tile 12 of 12 routed; top 216 of 216 routed, 78,006 flip-flops | 4adf5ff, rel-2; c73a356, top-t6 (`make scan-sim`) | closed |
| Four-state reset simulation | no control output unknown | pass | 4adf5ff, rel-2 (`make reset-sim`) | closed |
| Tile clock | 200 ps plan, 100 ps skew | 178.0 ps, 52.2 ps at SS | 735e912, tile-r3 | closed in the tile |
| Macro clock, flat over all flip-flops | 600 ps, 100 ps skew | 596.4 ps, 109.0 ps at SS; 414.7 ps, 104.9 ps at FF (`make flat-clock`); the top's earliest flip-flops at 487.4 ps set the skew; top-t19, flow's final report on its extraction (not `make flat-clock`): 727.8 ps, 253.6 ps at SS | c73a356, top-t6; 8916261, top-t19 | open (skew) |
| Tile clock pins, top's tree | about 370 ps, within 20 ps, at SS | 392.7 to 415.8 ps, 23.1 ps apart, routed and extracted (rel-1: 459.5 to 519.0 ps); top-t12 after its clock tree, on placement estimates: 383.2 to 383.5 ps; top-t19 routed and extracted (flow's final report): 415.0 to 551.1 ps, the eight north tiles within 6.1 ps, tiles 0 and 4 at 539.1 and 551.1 ps behind a south-west branch routed 314 um for 93 (runs/top_t19.rst); top-t25, new RTL, at the end of its global route stage on the route's estimates: 406.4 to 425.1 ps | c73a356, top-t6; 8b36628, top-t12; f692ea2 and 1f33ca6, top-t19; 30e4e2b, top-t25 | open |
| SLVT share | at most 25% of cells | 11.81% of 544,684 cells (routed tile and top) | c73a356, top-t6 (`make vt-mix`) | closed |
| Static IR drop | 0.8% tile, 2.2% top | tile 0.31%; top 3.98% VDD, 3.91% VSS, at the array region's clock buffers in the channel between tile rows 1 and 2 (rel-1: 4.63%, 7.71%); top-t19: 3.53% VDD at a band clock buffer, 3.15% VSS | 735e912, tile-r3; c73a356, top-t6; 8916261, top-t19 | open at the top |
| DRC, routing, LVS of the tile | no marker | 0, 0, pass | 091e428, tile-r4 | closed |
| Top routed | no router marker | 178 markers after 30 rounds (168 Rect_Only at the wide clock wires' pin stubs, 10 shorts at tile input pins); sign-off: the same 178, LVS passes, DRC 114 markers (wide clock wires); top-t19: 8 markers after 30 rounds (5 M6 shorts, 3 spacing, at the west edges of tiles 2, 4, 6 and 10 where nets enter the tile's M6 obstruction), LVS passes in its sign-off, DRC 27 wide-wire markers on M6 and M7 | c73a356, top-t6; 1f33ca6, top-t19 | open |
| Top timing, extracted | 0 | hold -47.1 ps at FF (267 endpoints), -40.6 ps at TT, -32.1 ps at SS; setup -19.6 ps at SS (scan inputs in func mode); every output within its budget; flat, with the budgets counted from the top's registers as in sign-off: setup -127.5 ps at SS (41 scan inputs into the tiles) and +45.0 ps at FF, hold -32.1 ps at SS and -47.1 ps at FF (112 top-to-top and 455 top-to-tile endpoints at FF) (`make flat-timing` at db63b7f; -181.0 ps setup before); the hold ECO (top-e3) was stopped before its route ended; top-t19, sign-off: setup -70.0 ps at SS (65 endpoints) (band, `u_broadcast.lane_1_q` to `feat_q`, clocks 606.2 and 439.9 ps), hold -105.3 ps at FF on 647 endpoints (weight rows into tile 0, whose clock pin is 136 ps late) | c73a356, top-t6; 8916261, top-t19 | open |
| Slew at tile inputs | 320 ps, the kit's limit | 828 of 1,936 tile input pins over 320 ps, worst 1,519.6 ps, unseen by the repair and the sign-off because the tile views carried no input limit; the tile model of 01292bb gives a 300 ps limit (880 pins over it on top-t6); top-t19, whose tile model carries the 300 ps limit: its sign-off counts 65 pins over their limit at SS, worst 485.0 ps at place25311/A, a repair buffer (not traced further) | c73a356, top-t6; 01292bb; 8916261, top-t19 | open |
| RTL freeze | declared | frozen at 1164a8e, latency 9 cycles; since then scan outputs of the tile chains gated by `scan_en`, from rel-1's -162.7 ps on them; drain flags low with `drain_valid` in a reset (`test=reset_drain`); first-window merge lists started by a binary search (`test=masks`) | 1164a8e; 5e456a8; 2a82027; 0a2fb0f | closed |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, tile database | built by `make macro-views` from top-t6's routed top, whose RTL predates 2a82027 and 0a2fb0f; `make check-macro-views` fails: the drain outputs' clock-to-output differs from the routed top by up to 7.8 ps at FF against 5 ps; LEF equal to the database, setup and hold within 0.05 ps; the SDCs are written stand-alone, one per mode and corner, since f933219, and their part of the check has run only on top-t23's clock-tree database with parasitics estimated from placement (24 figures equal; fails on the plain copies) | 01292bb, on top-t6's database; a54c642, top-t23 | built from an older top, check open |
| Clean rebuild of both levels | `make signoff` from a clean checkout | tile to GDS, its sign-off and own checks passed, in rel-2 and again in rel-3 on a new build machine with the same figures, and rebuilt from synthesis in tile-r4 on a third (`make tile-final` and `make signoff-tile`, not `make signoff`) with the same figures; top stopped in its global route in both (rel-3: overflow after 60 rounds, 3 h 12 min into the run) | 0e771ff then 4adf5ff, rel-2; 0a9a932, rel-3; 091e428, tile-r4 | open at the top |
| Sign-off | SIGNOFF PASS, both levels | tile SIGNOFF PASS, also under `--release`, again in rel-3 and in tile-r4 (`make signoff-tile` at 091e428 and at a54c642); top not signed off: `--release` on top-t6 failed slack, drc and clocks and had not ended when its machine was stopped (runs/top_rel2.rst); top-t19 (`make signoff-top`, development build): SIGNOFF FAIL, open routing, ir, drc, slack, clocks and electrical, LVS, equivalence and gate-level runs pass (runs/top_t19.rst) | 4adf5ff, rel-2; 0a9a932, rel-3; a54c642, tile-r4; c73a356, top-t6; 8916261, top-t19 | open at the top |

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
    make hoya_sct-eco       # top: hold ECO on the routed database (not yet in the chain)
    make signoff            # both levels to GDS, both sign-off runs, every own check
    make macro-views        # hand-off views of the routed macro in build/macro_views

`make signoff` is the release run. Once the tile is built, the tile's
sign-off run and checks go on beside the top's flow (on `SIDE_CPUS`, log in
`build/checks/signoff_tile.log`), and the top's own checks beside its
sign-off run (`build/checks/signoff_checks.log`). Every step runs even when
an earlier one fails, and the target ends with the list of failed steps.
In run rel-1 it took 4 h 39 min, and the machine's memory in use peaked
at 36.3 GB, while the top's sign-off and its own checks ran side by side.
In run rel-2 the tile was built to GDS in 39 minutes, and its sign-off and
checks took 33 minutes beside the top's flow. The top's global route takes
about 70 minutes, its detailed route about 105 and its sign-off about 90.
In run rel-3, on another build machine, the tile took 65 minutes to GDS
(50 of them in detailed route) and the top 47 minutes from synthesis to
its clock tree.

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
