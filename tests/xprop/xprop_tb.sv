// Four-state reset run: every register starts unknown, and the outputs must be known once the resets have acted.
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime FAST_PERIOD = 9.435;
  localparam realtime CFG_PERIOD = 50.0;
  localparam int      FAST_RESET_CYCLES = 8;
  localparam int      CFG_RESET_CYCLES = 4;
  localparam int      CHECK_CYCLES = 2000;
  localparam logic [31:0] ID_VALUE = 32'h5258_4645;

  // PORTS
  logic        adc_clk = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_adc_n = 1'bx;
  logic        rst_core_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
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

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // CLOCKS
  // The two fast clocks share a period with an unknown phase, here 0.37 of a period.
  initial begin
    #(3.49);
    forever #(FAST_PERIOD / 2.0) adc_clk = ~adc_clk;
  end
  always #(FAST_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // TRAFFIC
  always @(posedge adc_clk) afe_data <= {$urandom, $urandom};
  always @(posedge clk_core) ref_data <= $urandom;

  // OUTPUT CHECKS
  int  errors = 0;
  bit  checking = 1'b0;
  bit  [5:0] reported = '0;

  task automatic check_known(input string name, input logic [31:0] value, input int index);
    if ($isunknown(value)) begin
      errors++;
      if (!reported[index])
        $display("ERROR %s is %0h at %0.3f ns after reset", name, value, $realtime);
      reported[index] = 1'b1;
    end
  endtask

  task automatic check_outputs();
    check_known("cfg_ack", cfg_ack, 0);
    check_known("cfg_irq", cfg_irq, 1);
    check_known("fft_valid", fft_valid, 2);
    check_known("fft_sym", fft_sym, 3);
    check_known("scan_out", scan_out, 4);
    check_known("fft_data", fft_data, 5);
  endtask

  always @(posedge clk_core) if (checking) check_outputs();
  always @(posedge clk_cfg) if (checking) check_outputs();

  // REGISTER PORT
  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output bit answered);
    @(posedge clk_cfg);
    #1;
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    answered = 1'b0;
    for (int edge_count = 0; edge_count < 20 && !answered; edge_count++) begin
      @(posedge clk_cfg);
      answered = cfg_ack === 1'b1;
    end
    value = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    for (int edge_count = 0; edge_count < 20 && cfg_ack !== 1'b0; edge_count++)
      @(posedge clk_cfg);
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    bit          answered;
    realtime     release_time;

    // Reset pins are unknown at power-up and then asserted with every clock running.
    #(5.0);
    rst_adc_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(FAST_RESET_CYCLES * FAST_PERIOD);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    #(CFG_RESET_CYCLES * CFG_PERIOD - FAST_RESET_CYCLES * FAST_PERIOD);
    rst_cfg_n = 1'b1;
    release_time = $realtime;

    // Each reset synchronizer releases on the second edge of its clock.
    repeat (3) @(posedge clk_cfg);
    checking = 1'b1;
    check_outputs();

    read_register(8'h00, value, answered);
    if (!answered) begin
      errors++;
      $display("ERROR no cfg_ack for a read of ID");
    end else if (value !== ID_VALUE) begin
      errors++;
      $display("ERROR ID read as %h, expected %h", value, ID_VALUE);
    end
    $display("ID read %h, answered %0d", value, answered);

    repeat (CHECK_CYCLES) @(posedge clk_core);
    $display("XPROP_RESULT released=%0.1f checked_until=%0.1f errors=%0d", release_time, $realtime, errors);
    $display("XPROP_DONE errors=%0d", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0e5);
    $display("ERROR watchdog expired");
    $display("XPROP_DONE errors=1");
    $finish;
  end

endmodule
