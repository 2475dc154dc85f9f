`timescale 1ns/1ps

module rxfe_tb;

  // PORTS
  logic        adc_clk = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [47:0] afe_data = '0;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [19:0] ref_data = '0;
  logic        ref_sym = 1'b0;
  logic [31:0] fft_data;
  logic        fft_valid;
  logic        fft_sym;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rxfe dut (
    .adc_clk    (adc_clk),
    .rst_adc_n  (rst_adc_n),
    .afe_data   (afe_data),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ref_data   (ref_data),
    .ref_sym    (ref_sym),
    .fft_data   (fft_data),
    .fft_valid  (fft_valid),
    .fft_sym    (fft_sym),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  string case_dir = "";
  int unsigned seed = 1;
  real period_ns = 9.435;
  real cfg_period_ns = 50.0;
  int errors = 0;

  function automatic int unsigned next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed ^ (seed >> 15);
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  initial begin : error_limit
    wait (errors >= 12);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // CLOCKS
  real core_start_ns = 5.0;
  real adc_next_ns;            // nominal time of the next adc_clk rise
  real adc_period_ns;
  real adc_jitter_ns = 0.0;
  real adc_phase_ns = 0.3 * 9.435;     // adc_clk rise after the clk_core rise
  real cfg_start_ns = 2.7;
  real last_adc_rise_ns = -100.0;

  initial begin : core_clock
    longint count;
    count = 0;
    forever begin
      #(core_start_ns + count * period_ns - $realtime);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      count++;
    end
  end

  initial begin : adc_clock
    real rise;
    real jitter;
    #0.5;
    adc_period_ns = period_ns;
    adc_next_ns = core_start_ns + adc_phase_ns;
    forever begin
      jitter = 0.0;
      if (adc_jitter_ns > 0.0)
        jitter = adc_jitter_ns * (real'(random_range(-1000, 1000)) / 1000.0);
      rise = adc_next_ns + jitter;
      if (rise < last_adc_rise_ns + 0.6 * adc_period_ns)
        rise = last_adc_rise_ns + 0.6 * adc_period_ns;
      if (rise < $realtime + 0.01)
        rise = $realtime + 0.01;
      #(rise - $realtime);
      adc_clk = 1'b1;
      last_adc_rise_ns = rise;
      #(adc_period_ns / 2.0);
      adc_clk = 1'b0;
      adc_next_ns = adc_next_ns + adc_period_ns;
    end
  end

  initial begin : cfg_clock
    #(cfg_start_ns);
    forever begin
      clk_cfg = 1'b1;
      #(cfg_period_ns / 2.0);
      clk_cfg = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // scan_clk runs in func too, and scan_out must stay low outside shift
  bit  scan_clk_run = 1'b1;

  initial begin : scan_clock
    #11.0;
    forever begin
      scan_clk = scan_clk_run;
      #20.0;
      scan_clk = 1'b0;
      scan_in = 8'(next_random());
      #20.0;
    end
  end

  always @(posedge clk_cfg) begin
    if (!(test_mode && scan_en) && scan_out !== 8'd0)
      fail($sformatf("scan_out %h outside shift", scan_out));
  end

  // scan_out sampled just after every edge of the fast and scan clocks too
  always @(clk_core or adc_clk or scan_clk) begin
    #0.05;
    if (!(test_mode && scan_en) && scan_out !== 8'd0)
      fail($sformatf("scan_out %h outside shift", scan_out));
  end

  `include "rxfe_tb_model.svh"
  `include "rxfe_tb_port.svh"
  `include "rxfe_tb_tests.svh"

  // WATCHDOG
  real watchdog_ns = 2.0e6;

  initial begin : watchdog
    #1;
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        $display("ERROR watchdog at %0t ns in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // TESTS, one process each to keep the simulator's functions small
  bit tests_go = 1'b0;
  bit tests_done = 1'b0;
  string known_tests [] = '{"workload", "stream", "cases", "latency", "echo", "lms", "search", "regs",
                            "reset_alone", "reset_all", "reset_cross", "window"};

  initial begin wait (tests_go); if (test_name == "workload") begin test_workload(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "stream") begin test_stream(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "cases") begin test_cases(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "latency") begin test_latency(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "echo") begin test_echo(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "lms") begin test_lms(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "search") begin test_search(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "regs") begin test_regs(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "reset_alone") begin test_reset_alone(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "reset_all") begin test_reset_all(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "reset_cross") begin test_reset_cross(); tests_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "window") begin test_window(); tests_done = 1'b1; end end

  initial begin : unknown_test
    wait (tests_go);
    foreach (known_tests[i])
      if (known_tests[i] == test_name)
        disable unknown_test;
    fail($sformatf("unknown test %s", test_name));
    tests_done = 1'b1;
  end

  // MAIN
  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("case=%s", case_dir)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    seed = seed * 32'd2654435761 + 32'd12345;
    ref_salt = next_random();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    tests_go = 1'b1;
    wait (tests_done);
    finish_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
