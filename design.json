{
  "top": "iddingsite_ssb",
  "files": [
    "rtl/ssb_pss_ref.sv",
    "rtl/ssb_sync.sv",
    "rtl/ssb_reset_sync.sv",
    "rtl/ssb_reset_stage.sv",
    "rtl/ssb_clock_gate.sv",
    "rtl/ssb_sram_512x64.sv",
    "rtl/ssb_sram_256x64.sv",
    "rtl/ssb_sine_table.sv",
    "rtl/ssb_sincos.sv",
    "rtl/ssb_rotator.sv",
    "rtl/ssb_cordic.sv",
    "rtl/ssb_magnitude.sv",
    "rtl/ssb_fft_rotator.sv",
    "rtl/ssb_fft_butterfly.sv",
    "rtl/ssb_sss_chips.sv",
    "rtl/ssb_lane.sv",
    "rtl/ssb_apb.sv",
    "rtl/ssb_capture.sv",
    "rtl/ssb_pss.sv",
    "rtl/ssb_fft.sv",
    "rtl/ssb_lane_array.sv",
    "rtl/ssb_combiner.sv",
    "rtl/ssb_rank.sv",
    "rtl/ssb_ctrl.sv",
    "rtl/iddingsite_ssb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "iddingsite_ssb_tb",
    "files": ["tb/iddingsite_ssb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=freq_offset,residual_null,residual_low,residual_high",
      "+test=lmax4",
      "+test=leader_change",
      "+test=fullscale",
      "+test=late_pss,odd_pss,odd_track",
      "+test=early_pss",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure +seed=7",
      "+test=commands",
      "+test=partial"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/iddingsite_ssb_func.sdc"]
  },
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
