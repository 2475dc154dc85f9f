// Faulty OCC for the pulse simulation: shift ends only when scan_en falls, whatever test_mode does.
module occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic rst_n,       // raw domain reset pin
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  typedef enum logic [2:0] {
    FUNCTIONAL,
    SWITCH,
    SHIFT,
    RETURN,
    LAUNCH,
    CAPTURE,
    HOLD
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] mode_seen;
  logic       shift_seen;
  logic       test_seen;
  logic       select_scan;
  logic       scan_enable;
  logic       func_enable;
  logic       func_gated;
  logic       scan_gated;

  // MODE SYNCHRONIZER
  sync_2ff #(.WIDTH(2)) u_sync_mode (
    .clk   (func_clk),
    .rst_n (rst_n),
    .d     ({test_mode, scan_en}),
    .q     (mode_seen)
  );

  assign test_seen = mode_seen[1];
  assign shift_seen = mode_seen[1] & mode_seen[0];

  // SEQUENCER
  always_comb begin
    state_next = state;
    case (state)
      FUNCTIONAL: if (shift_seen) state_next = SWITCH;
      SWITCH: begin
        if (shift_seen) begin
          state_next = SHIFT;
        end else begin
          state_next = RETURN;
        end
      end
      SHIFT:      if (!mode_seen[0]) state_next = SWITCH;
      RETURN: begin
        if (test_seen) begin
          state_next = LAUNCH;
        end else begin
          state_next = FUNCTIONAL;
        end
      end
      LAUNCH:     state_next = CAPTURE;
      CAPTURE:    state_next = HOLD;
      HOLD: begin
        if (shift_seen) begin
          state_next = SWITCH;
        end else if (!test_seen) begin
          state_next = FUNCTIONAL;
        end
      end
      default:    state_next = FUNCTIONAL;
    endcase
  end

  // The select and the scan enable come straight from flops, because a
  // glitch on either would reach the clock
  always_ff @(posedge func_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNCTIONAL;
      select_scan <= 1'b0;
      scan_enable <= 1'b0;
    end else begin
      state <= state_next;
      select_scan <= (state_next == SWITCH) | (state_next == SHIFT);
      scan_enable <= (state_next == SHIFT);
    end
  end

  // The functional enable drops as soon as the synchronizer shows shift, so
  // the scan gate opens at most four functional periods after scan_en rises,
  // inside the first scan_clk period. The gate's latch hides decode glitches.
  assign func_enable = ((state == FUNCTIONAL) & ~shift_seen) | (state == LAUNCH) | (state == CAPTURE);

  // CLOCK PATH
  clock_gate u_func_cg (
    .clk         (func_clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gated_clk   (func_gated)
  );

  clock_gate u_scan_cg (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  sg13g2_mux2_2 u_out_mux (
    .A0 (func_gated),
    .A1 (scan_gated),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
