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

![Placed top: feature SRAMs in the west column, coordinate SRAMs and control in the band, the 4 x 4 tile array in the east](runs/hoya_sct_placed.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz; the
clock tree, routing, GDS and the whole sign-off runs are the next work.

## Targets and measured results

Figures come from the commit and run named in each row; `runs/runs.csv`
keeps the table of runs and `runs/*.rst` the records.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Function, bit-exact to the model | all runs pass | 12 of 12 runs pass | 5e41aa5, `signoff --only bench` | closed |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 5e41aa5, `signoff --only mutants` | closed |
| RTL line and branch coverage | 90% | pass | 2b9da72, `signoff --only coverage` | closed |
| Throughput at full residency | 8.0 cycles a pair | 8.0000 | 5e41aa5, `test=workload` | closed |
| Throughput over whole blocks, load included | recorded | 8.4453 | 5e41aa5, `test=workload` | recorded |
| Sparse throughput | recorded | 53.76 cycles a pair | 5e41aa5, `test=sparse` | recorded |
| Latency, SRAM address to accumulator | 11 cycles | 9 (assertions) | fda4b58 | closed |
| Tile size | about 25,000 cells | 25,659 synthesized | 4d103dc, tile-p1 | closed |
| Top's own size | about 17,000 cells (limit 34,000) | 33,303 synthesized | fda4b58, top-p1 | over the estimate |
| Tile setup slack at placement, SS | -50 ps | +160.4 ps | 4d103dc, tile-p1 | closed for this stage |
| Top setup slack at placement, SS | -50 ps | see runs/top_p1.rst | fda4b58, top-p1 | open |
| Stage balance, multiply to accumulate | within 60 ps | 157 ps spread at placement | 4d103dc, tile-p1 | open |
| Chains | at most 400 flip-flops | tile 342, top 24 chains | tile-p1, top-p1 | closed at placement |
| Clock insertion and skew | 600 ps, 100 ps | not yet built | | open |
| SLVT share | at most 25% of cells | tile 13.6% placed | tile-p1 | open at the top |
| Static IR drop | 0.8% tile, 2.2% top | not yet run | | open |
| Sign-off | SIGNOFF PASS, both levels | not yet run | | open |

## Building

The project needs the tools installed on its build machine: OpenROAD,
Yosys (with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Verilator 5, KLayout and the `signoff` command, which is the
project's sign-off. Make `build/` a link to a scratch folder before the first
run.

    make test               # testbench, mutants and lock of both levels (the CI test)
    make tile-place         # tile: synthesis, scan, floorplan, grid, placement
    make hoya_sct-place     # top: tile views, synthesis, floorplan, grid, placement
    make check-floorplan LEVEL=sct_tile

`.ci/run` runs `make test` and `make ci-flow` (the tile through placement,
its floorplan and scan targets, and the early sign-off of both levels).

## Documents

- `doc/specification.rst`: the specification, with the pipeline, sizes,
  budgets, floorplan and clocking.
- `doc/interface.rst`: ports, packets, configuration, drain order and reset,
  complete enough to verify from.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `runs/`: the table of runs and the record of each run that decided
  something.
