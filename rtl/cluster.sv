// One canceller cluster: own reference history, three taps on two lanes and their coefficients.
module cluster #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hist_wr_en,
  input  logic [9:0]  hist_wr_addr,
  input  logic [19:0] hist_wr_data,
  input  logic [10:0] hist_fill,
  input  logic [10:0] delay_active,
  input  logic        enable_active,
  input  logic        settings_changed,
  input  logic [2:0]  coef_wr_en,
  input  logic [15:0] coef_wr_data,
  input  logic [2:0]  lms_wr_en,
  input  logic [15:0] lms_wr_data,
  output logic [27:0] sum0,
  output logic [27:0] sum1,
  output logic [15:0] coef0,
  output logic [15:0] coef1,
  output logic [15:0] coef2,
  output logic [3:0][9:0] lms_sample,
  output logic        lms_ok
);

  logic             clk_gated;
  logic             gate_on;

  logic [9:0]       rd_addr;
  logic             read_enable;
  logic [19:0]      rd_data;
  logic             changed_q;
  logic [2:0]       odd_delay;       // parity of D, one bit per stage up to the window
  logic [2:0]       word_valid;      // word written since reset, one bit per stage up to the window
  logic [6:0]       contribute;      // bit n is for the error captured 6 - n cycles later

  logic [19:0]      read_word;
  logic [19:0]      previous_word;
  logic [9:0]       older_high;
  logic [3:0][9:0]  window;
  logic [3:0][1:0][9:0] sample_line;

  logic [2:0][15:0] coefficient;
  logic [2:0][25:0] product0;
  logic [2:0][25:0] product1;
  logic [26:0]      lane0_sum;
  logic [26:0]      lane1_sum;

  // CLOCK GATE
  // The gate stays open until the last flag has left the pipeline, so the sums and
  // lms_ok of a disabled cluster settle at zero before the clock stops.
  assign gate_on = enable_active | read_enable | (|contribute) | (|coef_wr_en) | (|lms_wr_en);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // HISTORY
  mem_hist u_hist (
    .clk     (clk),
    .wr_en   (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data),
    .rd_en   (read_enable),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // READ ADDRESS AND STAGE FLAGS
  // The read edge follows this one, when the write address has advanced by one,
  // so the lag floor(D/2) - 8 is taken from hist_wr_addr + 1.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr     <= '0;
      read_enable <= 1'b0;
      changed_q   <= 1'b0;
      odd_delay   <= '0;
      word_valid  <= '0;
      contribute  <= '0;
    end else begin
      rd_addr     <= hist_wr_addr + 10'd9 - delay_active[10:1];
      read_enable <= enable_active;
      changed_q   <= settings_changed;
      odd_delay   <= {odd_delay[1:0], delay_active[0]};
      word_valid  <= {word_valid[1:0], {1'b0, delay_active[10:1]} <= hist_fill + 11'd9};
      contribute  <= {contribute[5:0], enable_active & ~settings_changed & ~changed_q};
    end
  end

  // WINDOW
  assign read_word = word_valid[2] ? rd_data : '0;

  always_ff @(posedge clk_gated) begin
    previous_word <= read_word;
    older_high    <= previous_word[19:10];
    if (odd_delay[2]) begin
      window[0] <= read_word[9:0];
      window[1] <= previous_word[19:10];
      window[2] <= previous_word[9:0];
      window[3] <= older_high;
    end else begin
      window[0] <= read_word[19:10];
      window[1] <= read_word[9:0];
      window[2] <= previous_word[19:10];
      window[3] <= previous_word[9:0];
    end
  end

  // LMS SAMPLE LINE
  // The two newer samples of each window are the two older ones of the next, so only
  // they are delayed and the older pair is taken one stage further down.
  always_ff @(posedge clk_gated) begin
    sample_line <= {sample_line[2:0], window[1:0]};
  end

  assign lms_sample = {sample_line[3], sample_line[2]};
  assign lms_ok     = contribute[6];

  // PRODUCTS
  always_ff @(posedge clk_gated) begin
    for (int k = 0; k < 3; k++) begin
      product0[k] <= signed'(coefficient[k]) * signed'(window[k + 1]);
      product1[k] <= signed'(coefficient[k]) * signed'(window[k]);
    end
  end

  // CLUSTER SUM
  // Three products of at most 2^24 in magnitude fit 27 bits, so bit 27 is a copy of the sign.
  // A cluster that is disabled or changing its settings is cleared here rather than at the
  // window, because the LMS sample line must keep the real samples on both sides of a change.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      lane0_sum <= '0;
      lane1_sum <= '0;
    end else if (!contribute[4]) begin
      lane0_sum <= '0;
      lane1_sum <= '0;
    end else begin
      lane0_sum <= {product0[0][25], product0[0]} + {product0[1][25], product0[1]} + {product0[2][25], product0[2]};
      lane1_sum <= {product1[0][25], product1[0]} + {product1[1][25], product1[1]} + {product1[2][25], product1[2]};
    end
  end

  assign sum0 = {lane0_sum[26], lane0_sum};
  assign sum1 = {lane1_sum[26], lane1_sum};

  // COEFFICIENTS
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (coef_wr_en[k]) begin
          coefficient[k] <= coef_wr_data;
        end else if (lms_wr_en[k]) begin
          coefficient[k] <= lms_wr_data;
        end
      end
    end
  end

  assign coef0 = coefficient[0];
  assign coef1 = coefficient[1];
  assign coef2 = coefficient[2];

endmodule
