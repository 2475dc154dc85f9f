// Classifies every pulse at one OCC output and counts them per test window.
`timescale 1ns/100fs

module occ_monitor #(
  parameter string   NAME        = "core",
  parameter realtime FUNC_PERIOD = 9.435,
  parameter realtime FUNC_START  = 0.0,   // first rising edge of the functional clock
  parameter realtime SCAN_PERIOD = 40.0,
  parameter int      MAX_WINDOWS = 1024
) (
  input logic clk_out,
  input logic scan_clk
);

  localparam realtime FUNC_MIN_HIGH = 0.45 * FUNC_PERIOD;
  localparam realtime SCAN_MIN_HIGH = 0.45 * SCAN_PERIOD;
  localparam realtime MIN_LOW = 0.45 * FUNC_PERIOD;

  realtime max_delay = 2.0;   // source pin to OCC output, +max_delay=ns
  bit      armed = 1'b0;
  int      errors = 0;
  int      window = 0;
  realtime rise_time = -1.0;
  int      rise_window;
  realtime fall_time = -1.0;
  realtime scan_rise = -1.0e9;
  realtime scan_rise_before = -1.0e9;
  realtime scan_fall = -1.0e9;

  int      func_pulses [MAX_WINDOWS];
  int      scan_pulses [MAX_WINDOWS];
  bit      scan_before_func [MAX_WINDOWS];
  int      total_func = 0;
  int      total_scan = 0;
  realtime min_func_high = 1.0e9;
  realtime min_scan_high = 1.0e9;
  realtime min_low = 1.0e9;

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %s OCC at %0.3f ns: %s", NAME, $realtime, text);
  endtask

  task automatic arm(input int first_window);
    if ($value$plusargs("max_delay=%f", max_delay))
      $display("%s OCC: edges count as caused by a source edge up to %0.3f ns later", NAME, max_delay);
    window = first_window;
    armed = 1'b1;
  endtask

  task automatic open_window(input int number);
    window = number;
  endtask

  // Edge times of the functional clock follow from its period, so no ordering of
  // events inside one time step can hide the edge that caused an output edge.
  function automatic realtime last_func_edge(input realtime at, input realtime phase);
    int count;
    count = $floor((at - FUNC_START - phase + 1.0e-4) / FUNC_PERIOD);
    return FUNC_START + phase + count * FUNC_PERIOD;
  endfunction

  // SCAN SOURCE
  always @(posedge scan_clk) begin
    scan_rise_before = scan_rise;
    scan_rise = $realtime;
  end

  always @(negedge scan_clk) begin
    scan_fall = $realtime;
  end

  // OUTPUT EDGES
  always @(clk_out) begin
    if (armed) begin
      if (clk_out === 1'b1) begin
        rise_time = $realtime;
        rise_window = window;
        if (fall_time >= 0.0) begin
          if (rise_time - fall_time < min_low)
            min_low = rise_time - fall_time;
          if (rise_time - fall_time < MIN_LOW)
            error($sformatf("low phase of %0.3f ns", rise_time - fall_time));
        end
      end else if (clk_out === 1'b0) begin
        fall_time = $realtime;
        if (rise_time >= 0.0)
          classify();
      end else begin
        error($sformatf("output is %b", clk_out));
      end
    end
  end

  task automatic classify();
    realtime width;
    realtime func_rise_delay;
    realtime func_fall_delay;
    realtime scan_rise_delay;
    realtime scan_fall_delay;
    bit      is_func;
    bit      is_scan;

    width = fall_time - rise_time;
    func_rise_delay = rise_time - last_func_edge(rise_time, 0.0);
    func_fall_delay = fall_time - last_func_edge(fall_time, FUNC_PERIOD / 2.0);
    scan_rise_delay = rise_time - (scan_rise <= rise_time ? scan_rise : scan_rise_before);
    // A scan_clk fall in this same time step may not be recorded yet.
    scan_fall_delay = fall_time - (scan_fall < rise_time && scan_clk === 1'b0 ? fall_time : scan_fall);
    is_func = func_rise_delay <= max_delay && func_fall_delay <= max_delay && width < FUNC_PERIOD;
    is_scan = scan_rise_delay >= 0.0 && scan_rise_delay <= max_delay && scan_fall_delay >= 0.0
              && scan_fall_delay <= max_delay && width > FUNC_PERIOD;

    if (!is_scan && width < min_func_high)
      min_func_high = width;

    if (is_func) begin
      if (width < FUNC_MIN_HIGH)
        error($sformatf("functional pulse of %0.3f ns", width));
      if (scan_pulses[rise_window] > 0)
        scan_before_func[rise_window] = 1'b1;
      func_pulses[rise_window]++;
      total_func++;
    end else if (is_scan) begin
      if (width < min_scan_high)
        min_scan_high = width;
      if (width < SCAN_MIN_HIGH)
        error($sformatf("scan pulse of %0.3f ns", width));
      scan_pulses[rise_window]++;
      total_scan++;
    end else begin
      error($sformatf("pulse of %0.3f ns from %0.3f ns follows neither clock (functional %0.3f/%0.3f ns, scan %0.3f/%0.3f ns)",
                      width, rise_time, func_rise_delay, func_fall_delay, scan_rise_delay, scan_fall_delay));
    end
  endtask

  initial begin
    foreach (func_pulses[number]) begin
      func_pulses[number] = 0;
      scan_pulses[number] = 0;
      scan_before_func[number] = 1'b0;
    end
  end

endmodule
