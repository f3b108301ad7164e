{
  "top": "sinr",
  "files": [
    "rtl/sinr_back.sv",
    "rtl/sinr_clock_gate.sv",
    "rtl/sinr_code.sv",
    "rtl/sinr_compress.sv",
    "rtl/sinr_config.sv",
    "rtl/sinr_correlator.sv",
    "rtl/sinr_eliminate.sv",
    "rtl/sinr_front.sv",
    "rtl/sinr_gated_register.sv",
    "rtl/sinr_gram.sv",
    "rtl/sinr_hbuffer.sv",
    "rtl/sinr_ingest.sv",
    "rtl/sinr_inverse.sv",
    "rtl/sinr_leading_one.sv",
    "rtl/sinr_log_table.sv",
    "rtl/sinr_multiply.sv",
    "rtl/sinr_output.sv",
    "rtl/sinr_pool_queue.sv",
    "rtl/sinr_predictor.sv",
    "rtl/sinr_ranker.sv",
    "rtl/sinr_reciprocal.sv",
    "rtl/sinr_reg_bridge.sv",
    "rtl/sinr_reset_sync.sv",
    "rtl/sinr_scale.sv",
    "rtl/sinr_sequencer.sv",
    "rtl/sinr_sram.sv",
    "rtl/sinr_sync.sv",
    "rtl/sinr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sinr_tb",
    "files": [
      "tb/sinr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=framing",
      "+test=numerics",
      "+test=bankflip",
      "+test=malformed",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=pivots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sinr_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pool_interval_cycles",
    "claimed": 288
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
