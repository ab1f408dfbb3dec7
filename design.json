{
  "top": "pecten_grc",
  "files": [
    "rtl/grc_pkg.sv",
    "rtl/grc_sync.sv",
    "rtl/grc_reset_sync.sv",
    "rtl/grc_clock_gate.sv",
    "rtl/grc_sram_2p.sv",
    "rtl/grc_lane_capture.sv",
    "rtl/grc_lane_fifo.sv",
    "rtl/grc_lookahead.sv",
    "rtl/grc_estimator.sv",
    "rtl/grc_equalizer.sv",
    "rtl/grc_range_regs.sv",
    "rtl/grc_range.sv",
    "rtl/grc_ring_node.sv",
    "rtl/grc_ring_cdc.sv",
    "rtl/grc_regs.sv",
    "rtl/grc_stream_ctrl.sv",
    "rtl/grc_reference.sv",
    "rtl/grc_error_unit.sv",
    "rtl/grc_weights.sv",
    "rtl/grc_blend.sv",
    "rtl/pecten_grc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "adc_clk0", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "adc_clk1", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "adc_clk2", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "adc_clk3", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "pecten_grc_tb",
    "files": ["tb/pecten_grc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=drift", "+test=lane_stop", "+test=reset_core", "+test=reset_ring", "+test=reset_both", "+test=clip", "+test=clip_ref", "+test=registers", "+test=lms", "+test=slip", "+test=adapt"]
  },
  "spec": "doc/specification.rst",
  "model": "model/grc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "grc_range"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pecten_grc/config.mk", "sdc": ["constraints/pecten_grc.func.sdc"]},
  "goal": {"figure": "bench_core_cycles_per_output", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
