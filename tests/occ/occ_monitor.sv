// Classifies every pulse at one OCC output and keeps counts and narrowest phases per test window.
`timescale 1ns/100fs

module occ_monitor #(
  parameter string   NAME        = "core",
  parameter realtime FUNC_PERIOD = 9.435,
  parameter realtime FUNC_START  = 0.0,   // first rising edge of the functional clock
  parameter realtime SCAN_PERIOD = 40.0,
  parameter int      MAX_WINDOWS = 8192
) (
  input logic clk_out,
  input logic scan_clk
);

  localparam real LIMIT = 0.45;

  localparam int NONE = 0;
  localparam int FUNC = 1;
  localparam int SCAN = 2;
  localparam int GLITCH = 3;

  realtime max_delay = 2.0;   // source pin to OCC output, +max_delay=ns
  bit      armed = 1'b0;
  int      errors = 0;
  int      window = 0;
  logic    level = 1'bx;
  realtime rise_time = -1.0;
  int      rise_window;
  realtime fall_time = -1.0;
  realtime last_fall = -1.0;
  int      last_kind = NONE;
  realtime scan_rise = -1.0e9;
  realtime scan_rise_before = -1.0e9;
  realtime scan_fall = -1.0e9;

  // PER WINDOW
  int      func_pulses [MAX_WINDOWS];
  int      scan_pulses [MAX_WINDOWS];
  int      glitches [MAX_WINDOWS];
  int      unknowns [MAX_WINDOWS];
  bit      scan_before_func [MAX_WINDOWS];
  realtime func_high [MAX_WINDOWS];
  realtime scan_high [MAX_WINDOWS];
  realtime glitch_high [MAX_WINDOWS];
  real     low_fraction [MAX_WINDOWS];
  realtime low_width [MAX_WINDOWS];
  int      low_kind [MAX_WINDOWS];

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
    if (number >= MAX_WINDOWS)
      $fatal(1, "%s OCC: more than %0d windows", NAME, MAX_WINDOWS);
    window = number;
  endtask

  // Edge times of the functional clock follow from its period, so no ordering of
  // events inside one time step can hide the edge that caused an output edge.
  function automatic realtime last_func_edge(input realtime at, input realtime phase);
    int count;
    count = $floor((at - FUNC_START - phase + 1.0e-4) / FUNC_PERIOD);
    return FUNC_START + phase + count * FUNC_PERIOD;
  endfunction

  function automatic string kind_name(input int kind);
    return kind == FUNC ? "func" : kind == SCAN ? "scan" : kind == GLITCH ? "glitch" : "none";
  endfunction

  function automatic string record(input int number);
    return $sformatf({"occ=%s func=%0d scan=%0d glitch=%0d unknown=%0d scan_first=%0d func_high=%0.3f ",
                      "scan_high=%0.3f glitch_high=%0.3f low=%0.3f low_clock=%s"},
                     NAME, func_pulses[number], scan_pulses[number], glitches[number], unknowns[number],
                     scan_before_func[number], func_high[number], scan_high[number], glitch_high[number],
                     low_width[number], kind_name(low_kind[number]));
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
        if (level !== 1'b1) begin
          rise_time = $realtime;
          rise_window = window;
        end
      end else if (clk_out === 1'b0) begin
        if (level === 1'b1) begin
          fall_time = $realtime;
          classify();
        end
      end else begin
        unknowns[window]++;
        last_kind = NONE;
        error($sformatf("output is %b", clk_out));
      end
      level = clk_out;
    end
  end

  // A pulse is counted in the window in which it rises, but every high or low phase is measured in
  // the window in which it ends, so a phase cut short by a mode change is charged to that change.
  // A low phase is held to the scan period only between two scan pulses.
  task automatic classify();
    realtime width;
    realtime low;
    realtime period;
    realtime func_rise_delay;
    realtime func_fall_delay;
    realtime scan_rise_delay;
    realtime scan_fall_delay;
    int      kind;

    width = fall_time - rise_time;
    func_rise_delay = rise_time - last_func_edge(rise_time, 0.0);
    func_fall_delay = fall_time - last_func_edge(fall_time, FUNC_PERIOD / 2.0);
    scan_rise_delay = rise_time - (scan_rise <= rise_time ? scan_rise : scan_rise_before);
    // A scan_clk fall in this same time step may not be recorded yet.
    scan_fall_delay = fall_time - (scan_fall < rise_time && scan_clk === 1'b0 ? fall_time : scan_fall);
    if (func_rise_delay <= max_delay && func_fall_delay <= max_delay && width < FUNC_PERIOD)
      kind = FUNC;
    else if (scan_rise_delay >= 0.0 && scan_rise_delay <= max_delay && scan_fall_delay >= 0.0
             && scan_fall_delay <= max_delay && width > FUNC_PERIOD)
      kind = SCAN;
    else
      kind = GLITCH;

    // high phase
    case (kind)
      FUNC: begin
        if (func_high[window] < 0.0 || width < func_high[window])
          func_high[window] = width;
        if (scan_pulses[rise_window] > 0)
          scan_before_func[rise_window] = 1'b1;
        func_pulses[rise_window]++;
      end
      SCAN: begin
        if (scan_high[window] < 0.0 || width < scan_high[window])
          scan_high[window] = width;
        scan_pulses[rise_window]++;
      end
      GLITCH: begin
        if (glitch_high[window] < 0.0 || width < glitch_high[window])
          glitch_high[window] = width;
        glitches[window]++;
        error($sformatf("glitch: pulse of %0.3f ns from %0.3f ns follows neither clock (functional %0.3f/%0.3f ns, scan %0.3f/%0.3f ns)",
                        width, rise_time, func_rise_delay, func_fall_delay, scan_rise_delay, scan_fall_delay));
      end
    endcase
    if (kind != GLITCH && width < LIMIT * (kind == SCAN ? SCAN_PERIOD : FUNC_PERIOD))
      error($sformatf("%s pulse of %0.3f ns", kind_name(kind), width));

    // low phase before it
    if (last_kind != NONE) begin
      low = rise_time - last_fall;
      period = kind == SCAN && last_kind == SCAN ? SCAN_PERIOD : FUNC_PERIOD;
      if (low / period < low_fraction[rise_window]) begin
        low_fraction[rise_window] = low / period;
        low_width[rise_window] = low;
        low_kind[rise_window] = period == SCAN_PERIOD ? SCAN : FUNC;
      end
      if (low < LIMIT * period)
        error($sformatf("low phase of %0.3f ns before %0.3f ns", low, rise_time));
    end
    last_kind = kind;
    last_fall = fall_time;
  endtask

  initial begin
    foreach (func_pulses[number]) begin
      func_pulses[number] = 0;
      scan_pulses[number] = 0;
      glitches[number] = 0;
      unknowns[number] = 0;
      scan_before_func[number] = 1'b0;
      func_high[number] = -1.0;
      scan_high[number] = -1.0;
      glitch_high[number] = -1.0;
      low_fraction[number] = 1.0e9;
      low_width[number] = -1.0;
      low_kind[number] = NONE;
    end
  end

endmodule
