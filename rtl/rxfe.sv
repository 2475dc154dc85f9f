// Receive front end and reflection canceller of one G.fast coax port.
module rxfe #(
  parameter int NUM_CLUSTERS = 3
) (
  // west
  input  logic        adc_clk,
  input  logic        rst_adc_n,
  input  logic [47:0] afe_data,
  // south
  input  logic [19:0] ref_data,
  input  logic        ref_sym,
  // east
  output logic [31:0] fft_data,
  output logic        fft_valid,
  output logic        fft_sym,
  // north
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,     // chains are stitched after synthesis
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic adc_clock;
  logic core_clock;
  logic cfg_clock;

  occ u_occ_adc (
    .func_clk  (adc_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_adc_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (adc_clock)
  );

  occ u_occ_core (
    .func_clk  (clk_core),
    .scan_clk  (scan_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  clk_test_mux u_clk_test_mux (
    .clk_cfg   (clk_cfg),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (cfg_clock)
  );

  // RESETS
  logic adc_rst_n;
  logic core_rst_n;
  logic cfg_rst_n;

  rst_sync u_rst_sync_adc (
    .clk       (adc_clock),
    .rst_n_pin (rst_adc_n),
    .test_mode (test_mode),
    .rst_n     (adc_rst_n)
  );

  rst_sync u_rst_sync_core (
    .clk       (core_clock),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  rst_sync u_rst_sync_cfg (
    .clk       (cfg_clock),
    .rst_n_pin (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  // ADC SIDE
  logic [47:0] afe_samples;
  logic [31:0] decimated_pair;

  afe_capture u_afe_capture (
    .clk      (adc_clock),
    .rst_n    (adc_rst_n),
    .afe_data (afe_data),
    .samples  (afe_samples)
  );

  hb_decim u_hb_decim (
    .clk     (adc_clock),
    .rst_n   (adc_rst_n),
    .samples (afe_samples),
    .pair    (decimated_pair)
  );

  // CLOCK CROSSING
  logic [15:0] core_cycle;
  logic [31:0] rx_pair;
  logic        rx_valid;
  logic [15:0] fifo_offset;
  logic        fifo_started;
  logic        fifo_underflow;
  logic        fifo_overflow;

  cdc_fifo u_cdc_fifo (
    .wr_clk         (adc_clock),
    .wr_rst_n       (adc_rst_n),
    .wr_data        (decimated_pair),
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rst_adc_n      (rst_adc_n),
    .core_cycle     (core_cycle),
    .rx_pair        (rx_pair),
    .rx_valid       (rx_valid),
    .fifo_offset    (fifo_offset),
    .fifo_started   (fifo_started),
    .fifo_underflow (fifo_underflow),
    .fifo_overflow  (fifo_overflow)
  );

  // REFERENCE
  logic [19:0] ref_pair;
  logic        ref_sym_q;
  logic        hist_wr_en;
  logic [9:0]  hist_wr_addr;
  logic [19:0] hist_wr_data;
  logic [10:0] hist_fill;

  ref_capture u_ref_capture (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .ref_data  (ref_data),
    .ref_sym   (ref_sym),
    .ref_pair  (ref_pair),
    .ref_sym_q (ref_sym_q)
  );

  hist_ctrl u_hist_ctrl (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .ref_pair     (ref_pair),
    .hist_wr_en   (hist_wr_en),
    .hist_wr_addr (hist_wr_addr),
    .hist_wr_data (hist_wr_data),
    .hist_fill    (hist_fill),
    .core_cycle   (core_cycle)
  );

  // SETTINGS
  logic [NUM_CLUSTERS-1:0][10:0]      cl_delay_active;
  logic [NUM_CLUSTERS-1:0]            cl_enable_active;
  logic [NUM_CLUSTERS-1:0]            settings_changed;
  logic                               lms_en_active;
  logic [4:0]                         lms_mu_active;
  logic [10:0]                        win_ext_len_pending;
  logic [3:0]                         win_log2_pending;
  logic [NUM_CLUSTERS-1:0][2:0]       coef_wr_en;
  logic [15:0]                        coef_wr_data;

  // CANCELLER
  logic [NUM_CLUSTERS-1:0][27:0]      cluster_sum0;
  logic [NUM_CLUSTERS-1:0][27:0]      cluster_sum1;
  logic [NUM_CLUSTERS-1:0][2:0][15:0] coef;
  logic [NUM_CLUSTERS-1:0][3:0][9:0]  lms_sample;
  logic [NUM_CLUSTERS-1:0]            lms_ok;
  logic [NUM_CLUSTERS-1:0][2:0]       lms_wr_en;
  logic [NUM_CLUSTERS-1:0][15:0]      lms_wr_data;
  logic [29:0]                        echo0;
  logic [29:0]                        echo1;
  logic [15:0]                        err0;
  logic [15:0]                        err1;
  logic                               err_valid;

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : gen_cluster
    cluster #(.INDEX(c)) u_cluster (
      .clk              (core_clock),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .hist_wr_en       (hist_wr_en),
      .hist_wr_addr     (hist_wr_addr),
      .hist_wr_data     (hist_wr_data),
      .hist_fill        (hist_fill),
      .delay_active     (cl_delay_active[c]),
      .enable_active    (cl_enable_active[c]),
      .settings_changed (settings_changed[c]),
      .coef_wr_en       (coef_wr_en[c]),
      .coef_wr_data     (coef_wr_data),
      .lms_wr_en        (lms_wr_en[c]),
      .lms_wr_data      (lms_wr_data[c]),
      .sum0             (cluster_sum0[c]),
      .sum1             (cluster_sum1[c]),
      .coef0            (coef[c][0]),
      .coef1            (coef[c][1]),
      .coef2            (coef[c][2]),
      .lms_sample       (lms_sample[c]),
      .lms_ok           (lms_ok[c])
    );
  end

  echo_sum #(.NUM_CLUSTERS(NUM_CLUSTERS)) u_echo_sum (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .sum0  (cluster_sum0),
    .sum1  (cluster_sum1),
    .echo0 (echo0),
    .echo1 (echo1)
  );

  err_sub u_err_sub (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .echo0     (echo0),
    .echo1     (echo1),
    .rx_pair   (rx_pair),
    .rx_valid  (rx_valid),
    .err0      (err0),
    .err1      (err1),
    .err_valid (err_valid)
  );

  lms_tracker #(.NUM_CLUSTERS(NUM_CLUSTERS)) u_lms_tracker (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .err0          (err0),
    .err1          (err1),
    .err_valid     (err_valid),
    .lms_en_active (lms_en_active),
    .lms_mu_active (lms_mu_active),
    .lms_sample    (lms_sample),
    .lms_ok        (lms_ok),
    .coef          (coef),
    .lms_wr_en     (lms_wr_en),
    .lms_wr_data   (lms_wr_data)
  );

  // SEARCH AND RANK LIST
  logic               sweep_start;
  logic               sweep_stop;
  logic [8:0]         first_win;
  logic [8:0]         last_win;
  logic [3:0]         len_log2;
  logic               cand_valid;
  logic [10:0]        cand_delay;
  logic signed [26:0] cand_acc;
  logic               cand_ready;
  logic               list_clear;
  logic               rank_idle;
  logic               sweep_armed;
  logic               sweep_busy;
  logic               sweep_done;
  logic               rank_rd_req;
  logic [5:0]         rank_rd_index;
  logic               rank_rd_ack;
  logic [63:0]        rank_rd_entry;
  logic [6:0]         rank_count;

  search u_search (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hist_wr_en   (hist_wr_en),
    .hist_wr_addr (hist_wr_addr),
    .hist_wr_data (hist_wr_data),
    .hist_fill    (hist_fill),
    .err0         (err0),
    .err1         (err1),
    .err_valid    (err_valid),
    .ref_sym_q    (ref_sym_q),
    .sweep_start  (sweep_start),
    .sweep_stop   (sweep_stop),
    .first_win    (first_win),
    .last_win     (last_win),
    .len_log2     (len_log2),
    .cand_valid   (cand_valid),
    .cand_delay   (cand_delay),
    .cand_acc     (cand_acc),
    .cand_ready   (cand_ready),
    .list_clear   (list_clear),
    .rank_idle    (rank_idle),
    .sweep_armed  (sweep_armed),
    .sweep_busy   (sweep_busy),
    .sweep_done   (sweep_done)
  );

  rank_engine u_rank_engine (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cand_valid (cand_valid),
    .cand_delay (cand_delay),
    .cand_acc   (cand_acc),
    .cand_ready (cand_ready),
    .list_clear (list_clear),
    .rd_req     (rank_rd_req),
    .rd_index   (rank_rd_index),
    .rd_ack     (rank_rd_ack),
    .rd_entry   (rank_rd_entry),
    .count      (rank_count),
    .rank_idle  (rank_idle)
  );

  // RECEIVE WINDOW
  logic sym_error;
  logic rx_gap;

  rx_window u_rx_window (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .err0        (err0),
    .err1        (err1),
    .err_valid   (err_valid),
    .ref_sym_q   (ref_sym_q),
    .win_ext_len (win_ext_len_pending),
    .win_log2    (win_log2_pending),
    .fft_data    (fft_data),
    .fft_valid   (fft_valid),
    .fft_sym     (fft_sym),
    .sym_error   (sym_error),
    .rx_gap      (rx_gap)
  );

  // REGISTER PORT
  logic        core_req;
  logic [7:0]  core_addr;
  logic        core_we;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_irq;

  cfg_if u_cfg_if (
    .clk_cfg    (cfg_clock),
    .rst_cfg_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .clk_core   (core_clock),
    .rst_core_n (core_rst_n),
    .core_req   (core_req),
    .core_addr  (core_addr),
    .core_we    (core_we),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_irq   (core_irq)
  );

  reg_file #(.NUM_CLUSTERS(NUM_CLUSTERS)) u_reg_file (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .req                (core_req),
    .addr               (core_addr),
    .we                 (core_we),
    .wdata              (core_wdata),
    .ack                (core_ack),
    .rdata              (core_rdata),
    .ref_sym_q          (ref_sym_q),
    .cl_delay_active    (cl_delay_active),
    .cl_enable_active   (cl_enable_active),
    .settings_changed   (settings_changed),
    .lms_en_active      (lms_en_active),
    .lms_mu_active      (lms_mu_active),
    .win_ext_len (win_ext_len_pending),
    .win_log2    (win_log2_pending),
    .coef_value         (coef),
    .coef_wr_en         (coef_wr_en),
    .coef_wr_data       (coef_wr_data),
    .first_win          (first_win),
    .last_win           (last_win),
    .len_log2           (len_log2),
    .sweep_start        (sweep_start),
    .sweep_stop         (sweep_stop),
    .rank_rd_req        (rank_rd_req),
    .rank_rd_index      (rank_rd_index),
    .rank_rd_ack        (rank_rd_ack),
    .rank_rd_entry      (rank_rd_entry),
    .rank_count         (rank_count),
    .fifo_underflow     (fifo_underflow),
    .fifo_overflow      (fifo_overflow),
    .sym_error          (sym_error),
    .rx_gap             (rx_gap),
    .fifo_started       (fifo_started),
    .fifo_offset        (fifo_offset),
    .sweep_done         (sweep_done),
    .sweep_busy         (sweep_busy),
    .sweep_armed        (sweep_armed),
    .irq_level          (core_irq)
  );

  // SCAN
  scan_port u_scan_out (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_out  (scan_out)
  );

endmodule
