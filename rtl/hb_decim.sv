// Half-band decimator, four samples in and one pair out per cycle.
module hb_decim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] samples,
  output logic [31:0] pair
);

  // COEFFICIENTS
  // Odd offsets 1, 3, ..., 15 from the centre tap, on a scale of 2^16
  localparam int TAPS = 8;
  localparam int SPLIT = 4;

  function automatic int coefficient(input int tap);
    case (tap)
      0:       return 20671;
      1:       return -6400;
      2:       return 3303;
      3:       return -1865;
      4:       return 1041;
      5:       return -541;
      6:       return 245;
      default: return -70;
    endcase
  endfunction

  // Non-adjacent form of a coefficient, digits +1 and -1 as two masks
  function automatic logic [15:0] digits(input int value, input logic negative);
    logic [15:0] mask;
    int rest;
    int digit;
    mask = '0;
    rest = value;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - ((rest % 4 + 4) % 4);
      end
      rest = (rest - digit) / 2;
      mask[bit_index] = negative ? (digit < 0) : (digit > 0);
    end
    return mask;
  endfunction

  // Samples enter in offset binary (x + 2048), so every partial product
  // is an unsigned row. A negative digit adds the inverted 13-bit row
  // and a correction of -8191 * 2^j, which goes into one constant.
  function automatic logic [28:0] offset_constant();
    longint total;
    total = 2048;
    total = total - (longint'(1) << 27);
    for (int tap = 0; tap < TAPS; tap++) begin
      total = total - longint'(8191) * longint'(digits(coefficient(tap), 1'b1));
    end
    return total[28:0];
  endfunction

  localparam logic [28:0] OFFSET = offset_constant();

  function automatic logic [28:0] tap_product(input logic [12:0] sum, input int coef);
    logic [15:0] plus;
    logic [15:0] minus;
    logic [28:0] result;
    plus = digits(coef, 1'b0);
    minus = digits(coef, 1'b1);
    result = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (plus[bit_index]) begin
        result = result + ({16'd0, sum} << bit_index);
      end
      if (minus[bit_index]) begin
        result = result + ({16'd0, ~sum} << bit_index);
      end
    end
    return result;
  endfunction

  // SAMPLE HISTORY
  // odd_history[t] holds x[4n-29+2t] and even_history[u] holds x[4n-14+2u]
  // while the capture register holds cycle n
  logic [11:0] odd_history [15];
  logic [11:0] even_history [7];
  logic [11:0] captured [4];
  logic [11:0] odd_window [17];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      captured[index] = {~samples[12*index+11], samples[12*index +: 11]};
    end
    for (int t = 0; t < 15; t++) begin
      odd_window[t] = odd_history[t];
    end
    odd_window[15] = captured[1];
    odd_window[16] = captured[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 15; t++) begin
        odd_history[t] <= 12'h800;
      end
      for (int u = 0; u < 7; u++) begin
        even_history[u] <= 12'h800;
      end
    end else begin
      for (int t = 0; t < 13; t++) begin
        odd_history[t] <= odd_history[t+2];
      end
      odd_history[13] <= captured[1];
      odd_history[14] <= captured[3];
      for (int u = 0; u < 5; u++) begin
        even_history[u] <= even_history[u+2];
      end
      even_history[5] <= captured[0];
      even_history[6] <= captured[2];
    end
  end

  // STAGE 1: SYMMETRIC PRE-ADDS
  // Lane 0 is y[2n] with its centre at x[4n-14], lane 1 is y[2n+1]
  logic [12:0] pre_sum [2][TAPS];
  logic [11:0] centre [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        centre[lane] <= 12'h800;
        for (int tap = 0; tap < TAPS; tap++) begin
          pre_sum[lane][tap] <= 13'h1000;
        end
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        centre[lane] <= even_history[lane];
        for (int tap = 0; tap < TAPS; tap++) begin
          pre_sum[lane][tap] <= {1'b0, odd_window[7-tap+lane]} + {1'b0, odd_window[8+tap+lane]};
        end
      end
    end
  end

  // STAGE 2: PARTIAL SUMS
  logic [28:0] partial_low [2];
  logic [28:0] partial_high [2];
  logic [28:0] next_low [2];
  logic [28:0] next_high [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      next_low[lane] = OFFSET + ({17'd0, centre[lane]} << 15);
      for (int tap = 0; tap < SPLIT; tap++) begin
        next_low[lane] = next_low[lane] + tap_product(pre_sum[lane][tap], coefficient(tap));
      end
      next_high[lane] = '0;
      for (int tap = SPLIT; tap < TAPS; tap++) begin
        next_high[lane] = next_high[lane] + tap_product(pre_sum[lane][tap], coefficient(tap));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        partial_low[lane] <= '0;
        partial_high[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        partial_low[lane] <= next_low[lane];
        partial_high[lane] <= next_high[lane];
      end
    end
  end

  // OUTPUT REGISTER: FINAL SUM, ROUNDING AND SATURATION
  logic [28:0] total [2];
  logic [15:0] result [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      total[lane] = partial_low[lane] + partial_high[lane];
      if (total[lane][28] == total[lane][27]) begin
        result[lane] = total[lane][27:12];
      end else begin
        result[lane] = {total[lane][28], {15{~total[lane][28]}}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      pair <= {result[1], result[0]};
    end
  end

endmodule
