{
  "top": "gldpc_decoder",
  "files": [
    "rtl/gldpc_pkg.sv",
    "rtl/gldpc_code_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_32x46.sv",
    "rtl/clock_reset.sv",
    "rtl/reg_block.sv",
    "rtl/cdc_handshake.sv",
    "rtl/core_regs.sv",
    "rtl/llr_table.sv",
    "rtl/soft_input.sv",
    "rtl/loader.sv",
    "rtl/scheduler.sv",
    "rtl/router.sv",
    "rtl/check_state.sv",
    "rtl/lane_regfile.sv",
    "rtl/lane_tracker.sv",
    "rtl/lane_chase.sv",
    "rtl/lane_output.sv",
    "rtl/check_lane.sv",
    "rtl/corr_output.sv",
    "rtl/gldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "port": "core_rst_n",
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
    "top": "gldpc_decoder_tb",
    "files": [
      "tb/gldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min",
      "+test=table_reset",
      "+test=limit",
      "+test=chase",
      "+test=raw_stream",
      "+test=table_atomic",
      "+test=first_cycle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_time_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
