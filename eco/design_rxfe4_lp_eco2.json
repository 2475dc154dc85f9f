{
  "top": "rxfe4",
  "files": [
    "build/eco2/rxfe4_lp/src/rtl/clock_gate.sv",
    "build/eco2/rxfe4_lp/src/rtl/sync_2ff.sv",
    "build/eco2/rxfe4_lp/src/rtl/rst_sync.sv",
    "build/eco2/rxfe4_lp/src/rtl/mem_hist.sv",
    "build/eco2/rxfe4_lp/src/rtl/mem_head.sv",
    "build/eco2/rxfe4_lp/src/rtl/mem_rank.sv",
    "build/eco2/rxfe4_lp/src/rtl/occ.sv",
    "build/eco2/rxfe4_lp/src/rtl/clk_test_mux.sv",
    "build/eco2/rxfe4_lp/src/rtl/scan_port.sv",
    "build/eco2/rxfe4_lp/src/rtl/afe_capture.sv",
    "build/eco2/rxfe4_lp/src/rtl/hb_decim.sv",
    "build/eco2/rxfe4_lp/src/rtl/cdc_fifo.sv",
    "build/eco2/rxfe4_lp/src/rtl/ref_capture.sv",
    "build/eco2/rxfe4_lp/src/rtl/hist_ctrl.sv",
    "build/eco2/rxfe4_lp/src/rtl/cluster.sv",
    "build/eco2/rxfe4_lp/src/rtl/pair_sum.sv",
    "build/eco2/rxfe4_lp/src/rtl/echo_sum.sv",
    "build/eco2/rxfe4_lp/src/rtl/err_sub.sv",
    "build/eco2/rxfe4_lp/src/rtl/lms_tracker.sv",
    "build/eco2/rxfe4_lp/src/rtl/search.sv",
    "build/eco2/rxfe4_lp/src/rtl/rank_engine.sv",
    "build/eco2/rxfe4_lp/src/rtl/rx_window.sv",
    "build/eco2/rxfe4_lp/src/rtl/cfg_if.sv",
    "build/eco2/rxfe4_lp/src/rtl/reg_file.sv",
    "build/eco2/rxfe4_lp/src/rtl/rxfe4.sv"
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
      "build/eco2/rxfe4_lp/src/tb/rxfe_tb.sv"
    ],
    "inc": [
      "build/eco2/rxfe4_lp/src/tb"
    ],
    "data": [
      "tests/cases/rxfe4"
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
  "model": "build/eco2/rxfe4_lp/src/model/rxfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "rxfe4/config.mk",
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
