{
  "top": "zfe",
  "files": [
    "rtl/zfe_pkg.sv",
    "rtl/zfe.sv",
    "rtl/zfe_angle_zoom.sv",
    "rtl/zfe_bank_select.sv",
    "rtl/zfe_clock_gate.sv",
    "rtl/zfe_column.sv",
    "rtl/zfe_config.sv",
    "rtl/zfe_cube_port.sv",
    "rtl/zfe_cube_writer.sv",
    "rtl/zfe_cue_decoder.sv",
    "rtl/zfe_cue_issue.sv",
    "rtl/zfe_cue_queue.sv",
    "rtl/zfe_det_fifo.sv",
    "rtl/zfe_dup_filter.sv",
    "rtl/zfe_lane.sv",
    "rtl/zfe_magnitude.sv",
    "rtl/zfe_partition.sv",
    "rtl/zfe_peak.sv",
    "rtl/zfe_reset.sv",
    "rtl/zfe_reset_sync.sv",
    "rtl/zfe_result_collect.sv",
    "rtl/zfe_scan_clock_gate.sv",
    "rtl/zfe_sine_table.sv",
    "rtl/zfe_sram.sv",
    "rtl/zfe_sram_array.sv",
    "rtl/zfe_test_clock.sv",
    "rtl/zfe_twiddle.sv",
    "rtl/zfe_window_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zfe_tb",
    "files": [
      "tb/zfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=fence",
      "+test=peaks",
      "+test=packets",
      "+test=duplicates",
      "+test=backpressure",
      "+test=config",
      "+test=cube_rate",
      "+test=handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zfe_model.py",
  "macros": [
    "fakeram_256x64",
    "zfe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zfe/setup.tcl",
    "sdc": [
      "constraints/zfe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cue_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
