// Scan shift run: enters shift by the tester protocol, applies one scan_in word per scan_clk cycle and records scan_out.
`timescale 1ns/1ps

module scan_tb;

  localparam realtime FAST_PERIOD = 9.435;
  localparam realtime CFG_PERIOD = 50.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime SAMPLE_STEP = 2.5;
  localparam int      MAX_CYCLES = 1 << 16;

  // PORTS
  logic        adc_clk = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [47:0] afe_data = '0;
  logic [19:0] ref_data = '0;
  logic        ref_sym = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [7:0]  scan_in = '0;
  wire  [31:0] fft_data;
  wire         fft_valid;
  wire         fft_sym;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  wire  [7:0]  scan_out;

  rxfe dut (
    .adc_clk    (adc_clk),
    .rst_adc_n  (rst_adc_n),
    .afe_data   (afe_data),
    .ref_data   (ref_data),
    .ref_sym    (ref_sym),
    .fft_data   (fft_data),
    .fft_valid  (fft_valid),
    .fft_sym    (fft_sym),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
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

  // FREE-RUNNING CLOCKS
  // The OCC sequencers run on the functional clocks, so these keep running in every mode.
  initial begin
    #(3.49);
    forever #(FAST_PERIOD / 2.0) adc_clk = ~adc_clk;
  end
  always #(FAST_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // IDLE CHECK
  // scan_out is sampled every 2.5 ns and must be exactly zero, X included.
  task automatic idle(input string phase, input realtime length);
    int samples;
    int bad;
    realtime first_bad;
    samples = 0;
    bad = 0;
    first_bad = 0.0;
    repeat (int'(length / SAMPLE_STEP)) begin
      #(SAMPLE_STEP);
      samples++;
      if (scan_out !== 8'h00) begin
        if (bad == 0) first_bad = $realtime;
        bad++;
      end
    end
    $display("SCAN_IDLE %s samples=%0d bad=%0d first_bad=%0.3f value=%b", phase, samples, bad, first_bad, scan_out);
  endtask

  // STIMULUS
  logic [7:0] pattern [MAX_CYCLES];
  int         cycles;
  int         lead_cycles;
  string      stimulus_file;
  string      response_file;
  int         response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("ERROR plusargs +stimulus, +response and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("lead=%d", lead_cycles)) lead_cycles = 1;
    $readmemh(stimulus_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Functional reset, then the resets stay high in both test modes.
    #(100.0);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    idle("func", 200.0);
    scan_en = 1'b1;
    idle("scan_en_only", 100.0);
    scan_en = 1'b0;
    idle("func_again", 50.0);

    // test_mode is stable for four functional periods before scan_en rises.
    test_mode = 1'b1;
    idle("test_mode_only", 10 * FAST_PERIOD);
    scan_en = 1'b1;
    #(lead_cycles * SCAN_PERIOD);

    // SHIFT
    // scan_in changes 10 ns after a falling edge and scan_out is sampled 1 ns before the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(10.0);
      scan_in = pattern[cycle];
      #(9.0);
      $fdisplay(response, "%b", scan_out);
      #(1.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    $fclose(response);

    // CAPTURE AND FUNC
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    idle("capture", 300.0);
    test_mode = 1'b0;
    idle("func_after", 300.0);
    $display("SCAN_DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
