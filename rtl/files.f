rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/mem_hist.sv
rtl/mem_head.sv
rtl/mem_rank.sv
rtl/occ.sv
rtl/clk_test_mux.sv
rtl/scan_port.sv
rtl/afe_capture.sv
rtl/hb_decim.sv
rtl/cdc_fifo.sv
rtl/ref_capture.sv
rtl/hist_ctrl.sv
rtl/cluster.sv
rtl/echo_sum.sv
rtl/err_sub.sv
rtl/lms_tracker.sv
rtl/search.sv
rtl/rank_engine.sv
rtl/rx_window.sv
rtl/cfg_if.sv
rtl/reg_file.sv
rtl/rxfe.sv
