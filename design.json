{
  "top": "silverbell_eq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/acs_select.sv",
    "rtl/acs_state_bank.sv",
    "rtl/ahb_config.sv",
    "rtl/branch_metric.sv",
    "rtl/burst_estimator.sv",
    "rtl/burst_scheduler.sv",
    "rtl/carry_save_tree.sv",
    "rtl/decision_buffer.sv",
    "rtl/derotator.sv",
    "rtl/front_end.sv",
    "rtl/handshake_receiver.sv",
    "rtl/handshake_sender.sv",
    "rtl/input_buffer.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_combine.sv",
    "rtl/rsqrt_serial.sv",
    "rtl/settings_link.sv",
    "rtl/status_link.sv",
    "rtl/subset_slicer.sv",
    "rtl/survivor_store.sv",
    "rtl/traceback.sv",
    "rtl/transition_lane.sv",
    "rtl/trellis.sv",
    "rtl/trellis_control.sv",
    "rtl/silverbell_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silverbell_eq_tb",
    "files": [
      "tb/silverbell_eq_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=lengths",
      "+test=special",
      "+test=registers",
      "+test=settings",
      "+test=resets",
      "+test=core_reset_sweep",
      "+test=fabric_reset_sweep",
      "+test=paced",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/silverbell_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/sdc/silverbell_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
