// Round-robin LMS update of one cluster coefficient per cycle.
module lms_tracker #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [15:0]                        err0,
  input  logic [15:0]                        err1,
  input  logic                               err_valid,
  input  logic                               lms_en_active,
  input  logic [4:0]                         lms_mu_active,
  input  logic [NUM_CLUSTERS-1:0][3:0][9:0]  lms_sample,
  input  logic [NUM_CLUSTERS-1:0]            lms_ok,
  input  logic [NUM_CLUSTERS-1:0][2:0][15:0] coef,
  output logic [NUM_CLUSTERS-1:0][2:0]       lms_wr_en,
  output logic [NUM_CLUSTERS-1:0][15:0]      lms_wr_data
);

  localparam int CLUSTER_BITS = (NUM_CLUSTERS > 1) ? $clog2(NUM_CLUSTERS) : 1;

  logic                            clk_gated;
  logic                            gate_on;

  logic [1:0]                      tap_index;
  logic [CLUSTER_BITS-1:0]         cluster_index;

  logic [3:0][9:0]                 samples;
  logic [NUM_CLUSTERS-1:0][2:0]    candidate_next;
  logic [NUM_CLUSTERS-1:0][2:0]    candidate;     // coefficient of this error, when its cluster contributed
  logic [9:0]                      sample0;
  logic [9:0]                      sample1;

  logic [26:0]                     gradient;
  logic [4:0]                      mu;
  logic [NUM_CLUSTERS-1:0][2:0]    target;
  logic [3*NUM_CLUSTERS-1:0][15:0] selected;

  logic [27:0]                     scaled;
  logic [16:0]                     step_next;
  logic [16:0]                     step;
  logic                            round_up;      // bit below the shift point, added with the step
  logic [NUM_CLUSTERS-1:0][2:0]    write_target;
  logic [15:0]                     current;
  logic [17:0]                     total;
  logic [15:0]                     updated;

  // COEFFICIENT INDEX
  // 3 * cluster_index + tap_index is C mod 3N during cycle C, when the clusters present
  // the samples of the error captured at the end of C.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index     <= '0;
      cluster_index <= '0;
    end else if (tap_index == 2'd2) begin
      tap_index <= '0;
      if (cluster_index == CLUSTER_BITS'(NUM_CLUSTERS - 1)) begin
        cluster_index <= '0;
      end else begin
        cluster_index <= cluster_index + 1'b1;
      end
    end else begin
      tap_index <= tap_index + 2'd1;
    end
  end

  // SAMPLE SELECTION
  // Registered on the free-running clock, so the samples are ready for the first error
  // after LMS_EN is set.
  assign samples = lms_sample[cluster_index];

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : gen_cluster
    for (genvar k = 0; k < 3; k++) begin : gen_tap
      assign candidate_next[c][k] = lms_ok[c] && cluster_index == CLUSTER_BITS'(c) && tap_index == 2'(k);
      assign selected[3 * c + k]  = write_target[c][k] ? coef[c][k] : 16'd0;
    end
    assign lms_wr_data[c] = updated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    case (tap_index)
      2'd0: begin
        sample0 <= samples[1];
        sample1 <= samples[0];
      end
      2'd1: begin
        sample0 <= samples[2];
        sample1 <= samples[1];
      end
      default: begin
        sample0 <= samples[3];
        sample1 <= samples[2];
      end
    endcase
  end

  // CLOCK GATE
  // The gate stays open until the write target has cleared, because a target held
  // by a stopped clock would write its coefficient again in every cycle.
  assign gate_on = lms_en_active | (|target) | (|write_target);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // GRADIENT
  // Both products go through one partial-product tree with a single carry-propagate adder,
  // which keeps the adder chain of the update cycle short.
  always_ff @(posedge clk_gated) begin
    gradient <= signed'(err0) * signed'(sample0) + signed'(err1) * signed'(sample1);
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      mu     <= '0;
      target <= '0;
    end else begin
      mu     <= lms_mu_active;
      target <= (lms_en_active && err_valid) ? candidate : '0;
    end
  end

  // STEP
  // Shifting 2g right by mu leaves floor(g / 2^mu) above bit 0 and the bit below the
  // shift point, g[mu - 1], in bit 0. Their sum is rnd(g, mu) for every mu including 0.
  assign scaled = 28'(signed'({gradient, 1'b0}) >>> mu);

  // A step beyond 17 bits saturates any coefficient, so it is clamped to keep the adder short.
  always_comb begin
    step_next = scaled[17:1];
    if (scaled[27:17] != {11{scaled[27]}}) begin
      step_next = {scaled[27], {16{~scaled[27]}}};
    end
  end

  // Shift, add and saturation did not fit one cycle together, so the step is registered
  // here and the coefficient is written one cycle later, at the end of C + 3.
  always_ff @(posedge clk_gated) begin
    step     <= step_next;
    round_up <= scaled[0];
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      write_target <= '0;
    end else begin
      write_target <= target;
    end
  end

  assign lms_wr_en = write_target;

  // UPDATE
  always_comb begin
    current = '0;
    for (int i = 0; i < 3 * NUM_CLUSTERS; i++) begin
      current = current | selected[i];
    end
  end

  assign total = {{2{current[15]}}, current} + {step[16], step} + {17'd0, round_up};

  always_comb begin
    updated = total[15:0];
    if (total[17:15] != {3{total[17]}}) begin
      updated = {total[17], {15{~total[17]}}};
    end
  end

endmodule
