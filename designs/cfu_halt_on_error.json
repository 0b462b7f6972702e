{
  "top": "cfu",
  "files": [
    "build/halt_on_error/src/rtl/cfu.sv",
    "build/halt_on_error/src/rtl/cfu_accumulator.sv",
    "build/halt_on_error/src/rtl/cfu_channel_regs.sv",
    "build/halt_on_error/src/rtl/cfu_clock_gate.sv",
    "build/halt_on_error/src/rtl/cfu_delay.sv",
    "build/halt_on_error/src/rtl/cfu_engine.sv",
    "build/halt_on_error/src/rtl/cfu_fp_add.sv",
    "build/halt_on_error/src/rtl/cfu_fp_mul.sv",
    "build/halt_on_error/src/rtl/cfu_lane.sv",
    "build/halt_on_error/src/rtl/cfu_regs.sv",
    "build/halt_on_error/src/rtl/cfu_reset_sync.sv",
    "build/halt_on_error/src/rtl/cfu_revision.sv",
    "build/halt_on_error/src/rtl/cfu_row_tail.sv",
    "build/halt_on_error/src/rtl/cfu_rsqrt.sv",
    "build/halt_on_error/src/rtl/cfu_rsqrt_seed.sv",
    "build/halt_on_error/src/rtl/cfu_sequencer.sv",
    "build/halt_on_error/src/rtl/cfu_sram.sv",
    "build/halt_on_error/src/rtl/cfu_status.sv",
    "build/halt_on_error/src/rtl/cfu_sync.sv",
    "build/halt_on_error/src/rtl/cfu_tile_in.sv",
    "build/halt_on_error/src/rtl/cfu_tile_out.sv",
    "build/halt_on_error/src/rtl/cfu_tile_store.sv",
    "build/halt_on_error/src/rtl/cfu_tree_node.sv",
    "build/halt_on_error/src/rtl/cfu_writeback.sv"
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
      "build/halt_on_error/src/tb/cfu_tb_model.sv",
      "build/halt_on_error/src/tb/cfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/halt_on_error/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=stream +seed=2",
      "+test=errors",
      "+test=error_clear +seed=3",
      "+test=registers_halt",
      "+test=enable_halt_reset",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_both +seed=6",
      "+test=workload",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/halt_on_error/src/model/cfu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
