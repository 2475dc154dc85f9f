// Sweeps every OCC mode change against both clocks and records the pulses at both OCC outputs per window.
`timescale 1ns/100fs

module occ_tb;

  localparam realtime FUNC_PERIOD = 9.435;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime SHIFT_SETUP = 2 * SCAN_PERIOD;   // scan_en rise to the first shift edge, tester protocol
  localparam realtime CORE_START = 20.0;
  localparam realtime ADC_START = 23.49;   // adc_clk lags clk_core by 0.37 of a period
  localparam realtime CFG_PERIOD = 50.0;
  localparam realtime CAPTURE_MIN = 80.0;
  localparam int      SHIFT_PULSES = 3;
  localparam int      FUNC_WINDOW_CYCLES = 20;
  localparam int      TEST_WINDOW_CYCLES = 12;
  localparam int      SCAN_EN_LINGER_CYCLES = 10;
  localparam int      MAX_WINDOWS = 8192;   // twelve per sweep step

  localparam int FUNC = 0;
  localparam int TEST = 1;
  localparam int SHIFT = 2;
  localparam int CAPTURE = 3;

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

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // OCC OUTPUTS
  // The probe paths come from the build script: RTL hierarchy or the netlist's instance names.
  wire core_occ_out = `CORE_OCC_OUT;
  wire adc_occ_out = `ADC_OCC_OUT;

  occ_monitor #(.NAME("core"), .FUNC_PERIOD(FUNC_PERIOD), .FUNC_START(CORE_START), .SCAN_PERIOD(SCAN_PERIOD))
    core_monitor (.clk_out(core_occ_out), .scan_clk(scan_clk));

  occ_monitor #(.NAME("adc"), .FUNC_PERIOD(FUNC_PERIOD), .FUNC_START(ADC_START), .SCAN_PERIOD(SCAN_PERIOD))
    adc_monitor (.clk_out(adc_occ_out), .scan_clk(scan_clk));

  // FREE-RUNNING CLOCKS
  initial begin
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      #(FUNC_PERIOD / 2.0);
      clk_core = 1'b0;
      #(FUNC_PERIOD / 2.0);
    end
  end

  initial begin
    #(ADC_START);
    forever begin
      adc_clk = 1'b1;
      #(FUNC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(FUNC_PERIOD / 2.0);
    end
  end

  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // WINDOWS
  int      window_count = 0;
  int      window_kind [MAX_WINDOWS];
  string   window_change [MAX_WINDOWS];
  int      window_step [MAX_WINDOWS];
  int      window_scan [MAX_WINDOWS];
  realtime window_start [MAX_WINDOWS];
  realtime window_end [MAX_WINDOWS];
  int      scan_issued = 0;
  int      current_step = -1;

  task automatic open_window(input int kind, input string change);
    if (window_count > 0)
      window_end[window_count - 1] = $realtime;
    if (window_count == MAX_WINDOWS)
      $fatal(1, "more than %0d windows", MAX_WINDOWS);
    window_kind[window_count] = kind;
    window_change[window_count] = change;
    window_step[window_count] = current_step;
    window_scan[window_count] = 0;
    window_start[window_count] = $realtime;
    scan_issued = 0;
    core_monitor.open_window(window_count);
    adc_monitor.open_window(window_count);
    window_count++;
  endtask

  // Shift pulses are counted into the window that is open when they are issued.
  task automatic count_scan();
    window_scan[window_count - 1] = ++scan_issued;
  endtask

  // TIMING HELPERS
  // The first time at or after earliest that lies phase ns after a clk_core rising edge.
  function automatic realtime align(input realtime earliest, input realtime phase);
    int count;
    count = $ceil((earliest - CORE_START - phase - 1.0e-4) / FUNC_PERIOD);
    return CORE_START + phase + count * FUNC_PERIOD;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment < $realtime - 1.0e-4)
      $fatal(1, "bench schedule runs late at %0.3f ns", $realtime);
    #(moment - $realtime);
  endtask

  // Returns at the last falling edge, so that scan_en can change right there.
  task automatic shift(input realtime first_edge, output realtime last_fall);
    wait_until(first_edge);
    for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
      if (pulse > 0)
        #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      count_scan();
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    last_fall = $realtime;
  endtask

  // ONE SWEEP STEP
  // Every mode change happens phase ns after a clk_core edge (phase - 0.37 period against adc_clk). The first shift edge
  // comes exactly SHIFT_SETUP after scan_en rises in the first shift, and later by a swept amount in the others.
  task automatic sweep_step(input int step, input int steps);
    realtime phase;
    realtime late_edge [3];
    realtime moment;
    realtime last_fall;

    current_step = step;
    phase = step * FUNC_PERIOD / steps;
    late_edge[0] = ((step * 37) % steps) * FUNC_PERIOD / steps;
    late_edge[1] = ((step * 61) % steps) * FUNC_PERIOD / steps;
    late_edge[2] = ((step * 83) % steps) * FUNC_PERIOD / steps;

    // test_mode rise
    moment = align($realtime + FUNC_PERIOD, phase);
    wait_until(moment);
    test_mode = 1'b1;
    open_window(TEST, "test_mode_rise");

    // func to shift, with the test_mode lead and the first shift edge at the protocol minimum
    moment = align(moment + 4 * FUNC_PERIOD, phase);
    wait_until(moment);
    scan_en = 1'b1;
    open_window(SHIFT, "func_to_shift");
    shift(moment + SHIFT_SETUP, last_fall);

    // shift to capture
    moment = align(last_fall, phase);
    wait_until(moment);
    scan_en = 1'b0;
    open_window(CAPTURE, "shift_to_capture");

    // capture to shift
    moment = align(moment + CAPTURE_MIN, phase);
    wait_until(moment);
    scan_en = 1'b1;
    open_window(SHIFT, "capture_to_shift");
    shift(moment + SHIFT_SETUP + late_edge[0], last_fall);

    // shift to func, both pins together
    moment = align(last_fall, phase);
    wait_until(moment);
    scan_en = 1'b0;
    test_mode = 1'b0;
    open_window(FUNC, "shift_to_func");
    #(FUNC_WINDOW_CYCLES * FUNC_PERIOD);

    // test_mode rise, func to shift, capture, test_mode fall
    moment = align($realtime, phase);
    wait_until(moment);
    test_mode = 1'b1;
    open_window(TEST, "test_mode_rise");
    moment = align(moment + 4 * FUNC_PERIOD, phase);
    wait_until(moment);
    scan_en = 1'b1;
    open_window(SHIFT, "func_to_shift");
    shift(moment + SHIFT_SETUP + late_edge[1], last_fall);
    moment = align(last_fall, phase);
    wait_until(moment);
    scan_en = 1'b0;
    open_window(CAPTURE, "shift_to_capture");
    moment = align(moment + CAPTURE_MIN, phase);
    wait_until(moment);
    test_mode = 1'b0;
    open_window(FUNC, "test_mode_fall_capture");
    #(FUNC_WINDOW_CYCLES * FUNC_PERIOD);

    // test_mode rise held long enough to count the pulses through it, func to shift, test_mode fall in shift
    // scan_en stays high for a while after test_mode falls, which the OCC must ignore outside test mode.
    moment = align($realtime, phase);
    wait_until(moment);
    test_mode = 1'b1;
    open_window(TEST, "test_mode_rise");
    moment = align(moment + TEST_WINDOW_CYCLES * FUNC_PERIOD, phase);
    wait_until(moment);
    scan_en = 1'b1;
    open_window(SHIFT, "func_to_shift");
    shift(moment + SHIFT_SETUP + late_edge[2], last_fall);
    moment = align(last_fall, phase);
    wait_until(moment);
    test_mode = 1'b0;
    open_window(FUNC, "test_mode_fall_shift");
    moment = align(moment + SCAN_EN_LINGER_CYCLES * FUNC_PERIOD, phase);
    wait_until(moment);
    scan_en = 1'b0;
    #(FUNC_WINDOW_CYCLES * FUNC_PERIOD);
  endtask

  // RESULTS
  function automatic string kind_name(input int kind);
    return kind == CAPTURE ? "capture" : kind == SHIFT ? "shift" : kind == TEST ? "test" : "func";
  endfunction

  task automatic report_windows(input int last_window);
    string window_text;

    for (int number = 0; number <= last_window; number++) begin
      window_text = $sformatf("OCC_WINDOW number=%0d step=%0d change=%s kind=%s start=%0.4f end=%0.4f issued=%0d",
                              number, window_step[number], window_change[number], kind_name(window_kind[number]),
                              window_start[number], window_end[number], window_scan[number]);
      $display("%s %s", window_text, core_monitor.record(number));
      $display("%s %s", window_text, adc_monitor.record(number));
    end
  endtask

  // MAIN
  int steps;
  int first_step;
  int last_step;

  initial begin
    if (!$value$plusargs("steps=%d", steps))
      steps = 95;
    if (!$value$plusargs("first=%d", first_step))
      first_step = 0;
    if (!$value$plusargs("last=%d", last_step))
      last_step = steps - 1;
    $display("OCC_SETUP func_period=%0.3f scan_period=%0.3f steps=%0d first=%0d last=%0d",
             FUNC_PERIOD, SCAN_PERIOD, steps, first_step, last_step);

    // resets
    #(400.0);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(10 * FUNC_PERIOD);
    core_monitor.arm(0);
    adc_monitor.arm(0);
    open_window(FUNC, "start");

    for (int step = first_step; step <= last_step; step++) begin
      sweep_step(step, steps);
      $display("OCC_STEP %0d done at %0.1f ns", step, $realtime);
      $fflush();
    end

    // The last window stays open until the end and is not reported.
    current_step = -1;
    open_window(FUNC, "end");
    #(4 * FUNC_PERIOD);
    report_windows(window_count - 2);
    $display("OCC_DONE errors=%0d", core_monitor.errors + adc_monitor.errors);
    $finish;
  end

  // WATCHDOG
  // A sweep step takes about 2 us.
  initial begin
    #1;
    #(8000.0 * (last_step - first_step + 3));
    $display("ERROR watchdog expired");
    $display("OCC_DONE errors=1");
    $finish;
  end

endmodule
