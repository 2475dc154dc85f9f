// Receive window: extension head fold and output register at the east edge.
module rx_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] err0,
  input  logic [15:0] err1,
  input  logic        err_valid,
  input  logic        ref_sym_q,
  input  logic [10:0] win_ext_len,   // bit 0 ignored
  input  logic [3:0]  win_log2,
  output logic [31:0] fft_data,
  output logic        fft_valid,
  output logic        fft_sym,
  output logic        sym_error,
  output logic        rx_gap
);

  typedef enum logic [1:0] {
    IDLE,
    EXTENSION,
    BODY
  } phase_t;

  // STAGE 1: ERROR AND HEAD READ DATA
  logic [15:0] error1 [2];
  logic        valid1;
  logic [31:0] head_pair;
  logic [16:0] difference [2];

  always_ff @(posedge clk) begin
    error1[0] <= err0;
    error1[1] <= err1;
  end

  always_comb begin
    difference[0] = {head_pair[15], head_pair[15:0]} - {error1[0][15], error1[0]};
    difference[1] = {head_pair[31], head_pair[31:16]} - {error1[1][15], error1[1]};
  end

  // STAGE 2: DIFFERENCE AND CONTROL
  logic [15:0] error2 [2];
  logic [16:0] difference2 [2];
  logic        valid2;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      error2[lane] <= error1[lane];
      difference2[lane] <= difference[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= err_valid;
      valid2 <= valid1;
    end
  end

  // Symbol position of the pair in stage 2. A symbol keeps the settings that
  // take effect at its own ref_sym.
  phase_t      phase;
  logic [10:0] left;          // pairs left in the phase after this one
  logic [3:0]  log2_kept;
  logic        head_ok;
  logic [10:0] half_mask;
  logic        in_half;
  logic        accept;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      half_mask[i] = (i + 1 >= int'(log2_kept));
    end
  end

  // In the extension this marks a head pair, in the body a tail pair
  assign in_half = (left & half_mask) == 0;

  assign accept = ref_sym_q & ((phase == IDLE) | ((phase == BODY) & (left == 0)));
  assign sym_error = ref_sym_q & ~accept;
  assign rx_gap = (phase != IDLE) & ~valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      left <= '0;
      log2_kept <= '0;
      head_ok <= 1'b0;
    end else if (accept) begin
      phase <= phase_t'((win_ext_len[10:1] == 0) ? BODY : EXTENSION);
      left <= {1'b0, win_ext_len[10:1]} - 11'd1;
      log2_kept <= win_log2;
      head_ok <= 1'b1;
    end else begin
      left <= left - 11'd1;
      head_ok <= head_ok & ~((phase == EXTENSION) & in_half & ~valid2);
      if (left == 0) begin
        case (phase)
          EXTENSION: phase <= BODY;
          BODY:      phase <= IDLE;
          default:   phase <= phase;
        endcase
      end
    end
  end

  // HEAD MEMORY
  // Every extension pair is written at its pairs-left count, so the last
  // W/2 pairs stay at addresses W/2-1 down to 0. The body counts down the
  // same way, so tail pair b reads address 2047-b. Reads go out four
  // pairs ahead of stage 2.
  logic [10:0] left_ahead;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        tail_ahead1;
  logic        tail_ahead2;

  assign left_ahead = left - 11'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      tail_ahead1 <= 1'b0;
      tail_ahead2 <= 1'b0;
    end else begin
      read_enable <= (phase == BODY) & ((left_ahead & half_mask) == 0);
      read_address <= left_ahead[8:0];
      tail_ahead1 <= read_enable;
      tail_ahead2 <= tail_ahead1;
    end
  end

  mem_head u_head (
    .clk     (clk),
    .wr_en   (phase == EXTENSION),
    .wr_addr (left[8:0]),
    .wr_data ({error2[1], error2[0]}),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (head_pair)
  );

  // TAIL WEIGHTS
  // Weight (2i+1) is scaled to 11 bits as (2i+1) * 2^(10-WIN_LOG2), which
  // makes the rounding shift a constant 11. Lane 0 starts at 2^(10-WIN_LOG2)
  // and steps by 2^(12-WIN_LOG2) per pair, lane 1 sits 2^(11-WIN_LOG2) above.
  logic [10:0] weight_first;
  logic [10:0] weight_step;
  logic [10:0] weight_odd;
  logic [10:0] weight;
  logic        fold;
  logic [10:0] lane_weight [2];

  always_comb begin
    weight_first = '0;
    weight_step = '0;
    weight_odd = '0;
    for (int i = 0; i < 11; i++) begin
      weight_first[i] = (int'(log2_kept) == 10 - i);
      weight_step[i] = (int'(log2_kept) == 12 - i);
      weight_odd[i] = (int'(log2_kept) == 11 - i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      fold <= 1'b0;
    end else begin
      if ((phase == BODY) & in_half) begin
        weight <= weight + weight_step;
      end else begin
        weight <= weight_first;
      end
      fold <= tail_ahead2 & head_ok & valid1 & (log2_kept != 0);
    end
  end

  assign lane_weight[0] = fold ? weight : '0;
  assign lane_weight[1] = fold ? (weight | weight_odd) : '0;

  // OUTPUT REGISTER
  // o = e + rnd((h - e) w, 11) stays within 16 bits, because it is a
  // weighted mean of e and h with w below 2048
  logic signed [27:0] blend [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      blend[lane] = $signed({error2[lane], 11'd1024}) + $signed(difference2[lane]) * $signed({1'b0, lane_weight[lane]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_data <= '0;
      fft_valid <= 1'b0;
      fft_sym <= 1'b0;
    end else begin
      fft_valid <= (phase == BODY);
      fft_sym <= (phase == BODY) & (left == 11'd2047);
      if (phase == BODY) begin
        fft_data <= {blend[1][26:11], blend[0][26:11]};
      end else begin
        fft_data <= '0;
      end
    end
  end

endmodule
