{
  "top": "rxfe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/mem_hist.sv",
    "rtl/mem_head.sv",
    "rtl/mem_rank.sv",
    "rtl/occ.sv",
    "rtl/clk_test_mux.sv",
    "rtl/scan_port.sv",
    "rtl/afe_capture.sv",
    "rtl/hb_decim.sv",
    "rtl/cdc_fifo.sv",
    "rtl/ref_capture.sv",
    "rtl/hist_ctrl.sv",
    "rtl/cluster.sv",
    "rtl/echo_sum.sv",
    "rtl/err_sub.sv",
    "rtl/lms_tracker.sv",
    "rtl/search.sv",
    "rtl/rank_engine.sv",
    "rtl/rx_window.sv",
    "rtl/cfg_if.sv",
    "rtl/reg_file.sv",
    "rtl/rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "adc_clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "clk_cfg",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stream",
      "+test=latency",
      "+test=echo",
      "+test=lms",
      "+test=search",
      "+test=regs",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=reset_cross",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
