{
  "top": "ring_hough",
  "files": [
    "rtl/rh_pkg.sv",
    "rtl/rh_argmax.sv",
    "rtl/rh_axis_queue.sv",
    "rtl/rh_axis_stage.sv",
    "rtl/rh_axis_vote.sv",
    "rtl/rh_center_stage.sv",
    "rtl/rh_clock_gate.sv",
    "rtl/rh_config.sv",
    "rtl/rh_control.sv",
    "rtl/rh_intake.sv",
    "rtl/rh_lanes.sv",
    "rtl/rh_locus_table.sv",
    "rtl/rh_log_radius.sv",
    "rtl/rh_mbist.sv",
    "rtl/rh_output.sv",
    "rtl/rh_peak_finder.sv",
    "rtl/rh_replay.sv",
    "rtl/rh_reset_sync.sv",
    "rtl/rh_scatter.sv",
    "rtl/rh_sector.sv",
    "rtl/rh_skid.sv",
    "rtl/rh_sram_1p_256x32.sv",
    "rtl/rh_sram_1p_256x64.sv",
    "rtl/rh_sram_2p_256x16.sv",
    "rtl/rh_sram_2p_256x32.sv",
    "rtl/rh_sync.sv",
    "rtl/rh_vote_bank.sv",
    "rtl/ring_hough.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ring_hough_tb",
    "files": [
      "tb/ring_hough_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=saturation",
      "+test=peaks",
      "+test=sizes",
      "+test=config",
      "+test=stalls",
      "+test=reset",
      "+test=bist",
      "+test=latency",
      "+test=reset_stages",
      "+test=bist_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ring_hough_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ring_hough_flow.sdc"
    ]
  },
  "goal": {
    "figure": "center_stage_load",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
