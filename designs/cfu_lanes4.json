{
  "top": "cfu_lanes4",
  "files": [
    "rtl/cfu.sv",
    "rtl/cfu_accumulator.sv",
    "rtl/cfu_channel_regs.sv",
    "rtl/cfu_clock_gate.sv",
    "rtl/cfu_delay.sv",
    "rtl/cfu_engine.sv",
    "rtl/cfu_fp_add.sv",
    "rtl/cfu_fp_mul.sv",
    "rtl/cfu_lane.sv",
    "rtl/cfu_regs.sv",
    "rtl/cfu_reset_sync.sv",
    "rtl/cfu_revision.sv",
    "rtl/cfu_row_tail.sv",
    "rtl/cfu_rsqrt.sv",
    "rtl/cfu_rsqrt_seed.sv",
    "rtl/cfu_sequencer.sv",
    "rtl/cfu_sram.sv",
    "rtl/cfu_status.sv",
    "rtl/cfu_sync.sv",
    "rtl/cfu_tile_in.sv",
    "rtl/cfu_tile_out.sv",
    "rtl/cfu_tile_store.sv",
    "rtl/cfu_tree_node.sv",
    "rtl/cfu_writeback.sv",
    "rtl/lanes4/cfu_lanes4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfu_tb",
    "files": [
      "tb/cfu_tb_model.sv",
      "tb/cfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +lanes=4",
      "+test=random +seed=1 +lanes=4",
      "+test=stream +seed=2 +lanes=4",
      "+test=errors +lanes=4",
      "+test=error_clear +seed=3 +lanes=4",
      "+test=registers +lanes=4",
      "+test=enable +lanes=4",
      "+test=reset_core +seed=4 +lanes=4",
      "+test=reset_cfg +seed=5 +lanes=4",
      "+test=reset_both +seed=6 +lanes=4",
      "+test=workload +lanes=4",
      "+test=random +seed=7 +lanes=4"
    ],
    "defines": {
      "CFU_DUT": "cfu_lanes4"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/cfu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lanes4/config.mk",
    "sdc": [
      "constraints/cfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
