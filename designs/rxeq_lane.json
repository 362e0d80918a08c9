{
  "top": "rxeq_lane",
  "files": [
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_reset_sync.sv",
    "rtl/rxeq_clock_switch.sv",
    "rtl/rxeq_core_clock_mux.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_async_fifo.sv",
    "rtl/rxeq_config_endpoint.sv",
    "rtl/rxeq_ffe_column.sv",
    "rtl/rxeq_slicer_column.sv",
    "rtl/rxeq_prefix_resolve.sv",
    "rtl/rxeq_word_select.sv",
    "rtl/rxeq_slicer_group.sv",
    "rtl/rxeq_datapath.sv",
    "rtl/rxeq_rate_sequencer.sv",
    "rtl/rxeq_error_sign.sv",
    "rtl/rxeq_adaptation.sv",
    "rtl/rxeq_timing_recovery.sv",
    "rtl/rxeq_margining.sv",
    "rtl/rxeq_lane_registers.sv",
    "rtl/rxeq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_b",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "core_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_lane_tb",
    "files": [
      "tb/rxeq_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic_a",
      "+test=traffic_b",
      "+test=timing",
      "+test=presets",
      "+test=margin",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=margin_reset",
      "+test=regs",
      "+test=rate_switch",
      "+test=workload",
      "+test=margin_commands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq_lane_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxeq_lane.mk",
    "sdc": [
      "constraints/rxeq_lane_func_a.sdc",
      "constraints/rxeq_lane_func_b.sdc",
      "constraints/rxeq_lane_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
