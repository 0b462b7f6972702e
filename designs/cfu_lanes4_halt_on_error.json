{
  "top": "cfu_lanes4",
  "files": [
    "build/lanes4/halt_on_error/src/rtl/cfu.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_accumulator.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_channel_regs.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_clock_gate.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_delay.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_engine.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_fp_add.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_fp_mul.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_lane.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_regs.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_reset_sync.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_revision.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_row_tail.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_rsqrt.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_rsqrt_seed.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_sequencer.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_sram.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_status.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_sync.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_tile_in.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_tile_out.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_tile_store.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_tree_node.sv",
    "build/lanes4/halt_on_error/src/rtl/cfu_writeback.sv",
    "build/lanes4/halt_on_error/src/rtl/lanes4/cfu_lanes4.sv"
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
      "build/lanes4/halt_on_error/src/tb/cfu_tb_model.sv",
      "build/lanes4/halt_on_error/src/tb/cfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes4/halt_on_error/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +lanes=4",
      "+test=random +seed=1 +lanes=4",
      "+test=stream +seed=2 +lanes=4",
      "+test=errors +lanes=4",
      "+test=error_clear +seed=3 +lanes=4",
      "+test=registers_halt +lanes=4",
      "+test=enable_halt_reset +lanes=4",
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
  "model": "build/lanes4/halt_on_error/src/model/cfu_model.py",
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
