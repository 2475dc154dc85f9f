// Delay search: sign of the error against the reference at four adjacent delays per window.
module search (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               hist_wr_en,
  input  logic [9:0]         hist_wr_addr,
  input  logic [19:0]        hist_wr_data,
  input  logic [10:0]        hist_fill,

  input  logic [15:0]        err0,
  input  logic [15:0]        err1,
  input  logic               err_valid,
  input  logic               ref_sym_q,

  input  logic               sweep_start,
  input  logic               sweep_stop,
  input  logic [8:0]         first_win,
  input  logic [8:0]         last_win,
  input  logic [3:0]         len_log2,

  output logic               cand_valid,
  output logic [10:0]        cand_delay,
  output logic signed [26:0] cand_acc,
  input  logic               cand_ready,
  output logic               list_clear,
  input  logic               rank_idle,

  output logic               sweep_armed,
  output logic               sweep_busy,
  output logic               sweep_done
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    COLLECT,
    DRAIN
  } state_t;

  // Sign of one error sample: nonzero and negative
  typedef struct packed {
    logic nonzero;
    logic negative;
  } sign_t;

  typedef struct packed {
    sign_t lane0;
    sign_t lane1;
    logic  last;       // last valid error of its window
    logic  jump;       // first two errors after a window change
  } stage_t;

  state_t                   state;
  logic                     begin_sweep;
  logic                     abort;
  logic                     gate_enable;
  logic                     sweep_clk;

  logic [3:0]               wait_count;
  logic [8:0]               last_window;
  logic [3:0]               length_log2;
  logic [14:0]              valid_count;
  logic [14:0]              length_mask;
  logic [8:0]               window;          // window of the error entering now
  logic [8:0]               read_window;
  logic                     error_valid;
  logic                     window_last;
  logic                     last_delay1;
  logic                     last_delay2;
  stage_t                   entry;
  stage_t [3:0]             pipe;

  logic [9:0]               read_addr;
  logic                     read_zero;
  logic [1:0]               zero_delay;
  logic [19:0]              hist_rd_data;
  logic [19:0]              word;
  logic [19:0]              word1;
  logic [19:0]              word2;
  logic [19:0]              word3;
  logic [9:0]               word4_odd;
  logic [19:0]              tap1;
  logic [9:0]               tap2_odd;
  logic [3:0][9:0]          ref_lane0;
  logic [3:0][9:0]          ref_lane1;
  logic [3:0][11:0]         term_sum;
  logic [3:0][11:0]         contribution;
  logic                     contribution_last;

  logic [3:0][26:0]         accumulator;
  logic [3:0][26:0]         acc_next;
  logic [3:0][26:0]         candidate;
  logic                     window_end;
  logic                     pending;
  logic [1:0]               offer_index;
  logic                     final_loaded;

  // SWEEP CONTROL
  assign abort       = sweep_start | sweep_stop;
  assign begin_sweep = sweep_armed & ref_sym_q & ~abort;
  assign sweep_busy  = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      sweep_armed <= 1'b0;
      sweep_done  <= 1'b0;
      list_clear  <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      list_clear <= begin_sweep;

      if (abort) begin
        sweep_armed <= sweep_start;
        state       <= IDLE;
      end else if (begin_sweep) begin
        sweep_armed <= 1'b0;
        state       <= WAIT;
      end else begin
        case (state)
          WAIT: begin
            if (wait_count == 4'd1) begin
              state <= COLLECT;
            end
          end

          COLLECT: begin
            if (window_last && window == last_window) begin
              state <= DRAIN;
            end
          end

          DRAIN: begin
            if (final_loaded && !pending && rank_idle) begin
              state      <= IDLE;
              sweep_done <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign gate_enable = sweep_busy | begin_sweep | abort;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // WINDOW COUNTING
  // The first window takes the error captured 16 cycles after ref_sym, which is
  // seen here 15 cycles after ref_sym_q.
  assign length_mask = 15'((16'd1 << length_log2) - 16'd1);
  assign error_valid = err_valid & (state == COLLECT);
  assign window_last = error_valid & (&(valid_count | ~length_mask));

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count  <= 4'd0;
      last_window <= 9'd0;
      length_log2 <= 4'd10;
      valid_count <= 15'd0;
      window      <= 9'd0;
      last_delay1 <= 1'b0;
      last_delay2 <= 1'b0;
    end else begin
      if (begin_sweep) begin
        wait_count  <= 4'd15;
        last_window <= last_win;
        length_log2 <= len_log2;
        valid_count <= 15'd0;
        window      <= first_win;
      end else begin
        wait_count <= wait_count - 4'd1;
        if (error_valid) begin
          valid_count <= window_last ? 15'd0 : valid_count + 15'd1;
        end
        if (window_last) begin
          window <= window + 9'd1;
        end
      end
      last_delay1 <= window_last;
      last_delay2 <= last_delay1;
    end
  end

  // SIGN PIPELINE
  // Four stages bring the sign of the error captured at the end of cycle C to
  // cycle C + 5, where the history word read with lag 1 + 2w arrives.
  assign entry.lane0.nonzero = error_valid & (|err0);
  assign entry.lane0.negative = err0[15];
  assign entry.lane1.nonzero = error_valid & (|err1);
  assign entry.lane1.negative = err1[15];
  assign entry.last = window_last;
  assign entry.jump = last_delay1 | last_delay2;

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= '0;
    end else begin
      pipe <= {pipe[2:0], entry};
    end
  end

  // HISTORY
  mem_hist u_hist (
    .clk     (clk),
    .wr_en   (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data),
    .rd_en   (sweep_busy),
    .rd_addr (read_addr),
    .rd_data (hist_rd_data)
  );

  // Words older than the fill count read as zero
  always_ff @(posedge sweep_clk) begin
    read_window <= window;
    read_addr   <= hist_wr_addr - {read_window, 1'b0};
    read_zero   <= {1'b0, read_window, 1'b0} > hist_fill;
    zero_delay  <= {zero_delay[0], read_zero};
  end

  assign word = zero_delay[1] ? 20'd0 : hist_rd_data;

  always_ff @(posedge sweep_clk) begin
    word1     <= word;
    word2     <= word1;
    word3     <= word2;
    word4_odd <= word3[19:10];
  end

  // A window change moves the read address back by two words, so the first two
  // errors of a window take their older words from further down the line.
  assign tap1     = pipe[3].jump ? word3 : word1;
  assign tap2_odd = pipe[3].jump ? word4_odd : word2[19:10];

  // CORRELATION
  assign ref_lane0[0] = word[9:0];
  assign ref_lane0[1] = tap1[19:10];
  assign ref_lane0[2] = tap1[9:0];
  assign ref_lane0[3] = tap2_odd;
  assign ref_lane1[0] = word[19:10];
  assign ref_lane1[1] = word[9:0];
  assign ref_lane1[2] = tap1[19:10];
  assign ref_lane1[3] = tap1[9:0];

  function automatic logic [11:0] signed_term(input sign_t sign, input logic [9:0] sample);
    logic [11:0] extended;
    extended = {{2{sample[9]}}, sample};
    if (!sign.nonzero) begin
      return 12'd0;
    end
    return sign.negative ? -extended : extended;
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      term_sum[j] = signed_term(pipe[3].lane0, ref_lane0[j]) + signed_term(pipe[3].lane1, ref_lane1[j]);
    end
  end

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      contribution      <= '0;
      contribution_last <= 1'b0;
    end else begin
      contribution      <= term_sum;
      contribution_last <= pipe[3].last;
    end
  end

  // ACCUMULATORS
  assign window_end = contribution_last & (state == COLLECT || state == DRAIN);

  for (genvar j = 0; j < 4; j++) begin : gen_sum
    assign acc_next[j] = accumulator[j] + {{15{contribution[j][11]}}, contribution[j]};
  end

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (window_end || state == WAIT) begin
      accumulator <= '0;
    end else begin
      accumulator <= acc_next;
    end
  end

  always_ff @(posedge sweep_clk) begin
    if (window_end) begin
      candidate <= acc_next;
    end
  end

  // CANDIDATES
  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      offer_index  <= 2'd0;
      final_loaded <= 1'b0;
    end else if (abort || begin_sweep) begin
      pending      <= 1'b0;
      final_loaded <= 1'b0;
    end else begin
      if (window_end) begin
        pending      <= 1'b1;
        offer_index  <= 2'd0;
        final_loaded <= (state == DRAIN);
      end else if (pending && cand_ready) begin
        offer_index <= offer_index + 2'd1;
        if (offer_index == 2'd3) begin
          pending <= 1'b0;
        end
      end
    end
  end

  // The window counter has already moved on when its candidates are offered
  assign cand_valid = pending;
  assign cand_delay = {window - 9'd1, offer_index};
  assign cand_acc   = candidate[offer_index];

endmodule
