{
  "top": "cnp",
  "files": [
    "build/eco/clip/rtl/cnp_pkg.sv",
    "build/eco/clip/rtl/cnp_clock_gate.sv",
    "build/eco/clip/rtl/cnp_clock_mux.sv",
    "build/eco/clip/rtl/cnp_sync.sv",
    "build/eco/clip/rtl/cnp_reset_sync.sv",
    "build/eco/clip/rtl/cnp_sram.sv",
    "build/eco/clip/rtl/cnp_sine_table.sv",
    "build/eco/clip/rtl/cnp_multiplier.sv",
    "build/eco/clip/rtl/cnp_frame.sv",
    "build/eco/clip/rtl/cnp_lane_sum.sv",
    "build/eco/clip/rtl/cnp_lane.sv",
    "build/eco/clip/rtl/cnp_comb.sv",
    "build/eco/clip/rtl/cnp_stream.sv",
    "build/eco/clip/rtl/cnp_config.sv",
    "build/eco/clip/rtl/cnp_ring.sv",
    "build/eco/clip/rtl/cnp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cnp_tb",
    "files": [
      "build/eco/clip/tb/cnp_tb_pkg.sv",
      "build/eco/clip/tb/cnp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/clip/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nulling",
      "+test=saturation +next=clip",
      "+test=stall",
      "+test=late",
      "+test=resets",
      "+test=transfer",
      "+test=ring",
      "+test=config",
      "+test=handshake",
      "+test=strobes",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/clip/model/cnp_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cnp.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
