{
  "top": "sct_tile",
  "files": [
    "rtl/sct_pkg.sv",
    "rtl/sct_clock_gate.sv",
    "rtl/sct_check_enable.sv",
    "rtl/sct_tile_weight_bank.sv",
    "rtl/sct_tile_booth.sv",
    "rtl/sct_tile_dot.sv",
    "rtl/sct_tile_accumulate.sv",
    "rtl/sct_tile_drain.sv",
    "rtl/sct_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hoya_sct_tb",
    "files": [
      "rtl/sct_feat_ram.sv",
      "rtl/sct_coord_ram.sv",
      "rtl/sct_reset.sv",
      "rtl/sct_ingest.sv",
      "rtl/sct_window.sv",
      "rtl/sct_finder_fifo.sv",
      "rtl/sct_finder_engine.sv",
      "rtl/sct_finder.sv",
      "rtl/sct_sequencer.sv",
      "rtl/sct_broadcast.sv",
      "rtl/sct_weight_dist.sv",
      "rtl/sct_drain.sv",
      "rtl/hoya_sct.sv",
      "tb/hoya_sct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=masks",
      "+test=drain_stall",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_voxel +seed=3",
      "+test=reset_weight +seed=4",
      "+test=reset_drain +seed=5",
      "+test=reset_random +seed=6",
      "+test=limits",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sct_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sct_tile/config.mk",
    "sdc": [
      "constraints/sct_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pair_at_8_channels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
