{
  "top": "cnp",
  "files": [
    "rtl/cnp_pkg.sv",
    "rtl/cnp_clock_gate.sv",
    "rtl/cnp_clock_mux.sv",
    "rtl/cnp_sync.sv",
    "rtl/cnp_reset_sync.sv",
    "rtl/cnp_sram.sv",
    "rtl/cnp_sine_table.sv",
    "rtl/cnp_multiplier.sv",
    "rtl/cnp_frame.sv",
    "rtl/cnp_lane_sum.sv",
    "rtl/cnp_lane.sv",
    "rtl/cnp_comb.sv",
    "rtl/cnp_stream.sv",
    "rtl/cnp_config.sv",
    "rtl/cnp_ring.sv",
    "rtl/cnp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cnp_tb",
    "files": ["tb/cnp_tb_pkg.sv", "tb/cnp_tb.sv"],
    "inc": [],
    "data": ["tests/cases_g150"],
    "seconds": 40,
    "plusargs": ["+test=workload +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=nulling +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=saturation +next=clip +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=stall +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=late +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=resets +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=transfer +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=ring +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=config +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=handshake +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=strobes +period_ns=6.667 +cases=tests/cases_g150",
                 "+test=capture +period_ns=6.667 +cases=tests/cases_g150"]
  },
  "spec": "doc/spec.rst",
  "model": "model/cnp_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cnp.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
