// Core-side register map, pending and active settings, status flags.
module reg_file #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              req,
  input  logic [7:0]                        addr,
  input  logic                              we,
  input  logic [31:0]                       wdata,
  output logic                              ack,
  output logic [31:0]                       rdata,

  input  logic                              ref_sym_q,

  output logic [NUM_CLUSTERS-1:0][10:0]     cl_delay_active,
  output logic [NUM_CLUSTERS-1:0]           cl_enable_active,
  output logic [NUM_CLUSTERS-1:0]           settings_changed,
  output logic                              lms_en_active,
  output logic [4:0]                        lms_mu_active,
  output logic [10:0]                       win_ext_len,     // latched by the window at its ref_sym
  output logic [3:0]                        win_log2,

  input  logic [NUM_CLUSTERS-1:0][2:0][15:0] coef_value,
  output logic [NUM_CLUSTERS-1:0][2:0]      coef_wr_en,
  output logic [15:0]                       coef_wr_data,

  output logic [8:0]                        first_win,
  output logic [8:0]                        last_win,
  output logic [3:0]                        len_log2,
  output logic                              sweep_start,
  output logic                              sweep_stop,

  output logic                              rank_rd_req,
  output logic [5:0]                        rank_rd_index,
  input  logic                              rank_rd_ack,
  input  logic [63:0]                       rank_rd_entry,
  input  logic [6:0]                        rank_count,

  input  logic                              fifo_underflow,
  input  logic                              fifo_overflow,
  input  logic                              sym_error,
  input  logic                              rx_gap,
  input  logic                              fifo_started,
  input  logic [15:0]                       fifo_offset,
  input  logic                              sweep_done,
  input  logic                              sweep_busy,
  input  logic                              sweep_armed,

  output logic                              irq_level
);

  localparam logic [31:0] BLOCK_ID = 32'h5258_4645;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_IRQ_EN      = 8'h03;
  localparam logic [7:0] ADDR_FIFO_OFFSET = 8'h04;
  localparam logic [7:0] ADDR_LMS_CFG     = 8'h05;
  localparam logic [7:0] ADDR_WIN_CFG     = 8'h06;
  localparam logic [7:0] ADDR_SEARCH_CFG  = 8'h07;
  localparam logic [7:0] ADDR_SEARCH_CMD  = 8'h08;
  localparam logic [7:0] ADDR_RANK_COUNT  = 8'h09;

  logic                          serve;           // first cycle of a request
  logic                          write;
  logic                          rank_lo_read;
  logic                          rank_hi;
  logic                          data_enable;
  logic                          data_clk;

  logic                          lms_en_pending;
  logic [4:0]                    lms_mu_pending;
  logic [10:1]                   ext_len_pending;
  logic [3:0]                    win_log2_pending;
  logic [NUM_CLUSTERS-1:0]       cl_enable_pending;
  logic [NUM_CLUSTERS-1:0][10:0] cl_delay_pending;
  logic [5:0]                    irq_enable;
  logic [5:0]                    sticky;
  logic [25:0]                   rank_hold;        // magnitude of the last RANK_LO entry

  logic [10:0]                   new_ext_len;
  logic [3:0]                    new_win_log2;
  logic [10:0]                   new_delay;
  logic                          win_refused;
  logic                          search_refused;
  logic                          delay_refused;
  logic                          refused;
  logic [NUM_CLUSTERS-1:0]       sel_delay;
  logic [NUM_CLUSTERS-1:0][2:0]  sel_coef;
  logic [NUM_CLUSTERS-1:0][31:0] cluster_value;
  logic [5:0]                    status_set;
  logic [5:0]                    status_clear;
  logic [31:0]                   read_value;

  // DECODE
  assign serve        = req & ~ack & ~rank_rd_req;
  assign write        = serve & we;
  assign rank_lo_read = ~we & addr[7] & ~addr[0];
  assign rank_hi      = addr[7] & addr[0];

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : gen_cluster_decode
    assign sel_delay[c] = addr == 8'(16 + 4 * c);

    for (genvar k = 0; k < 3; k++) begin : gen_coef
      assign sel_coef[c][k] = addr == 8'(17 + 4 * c + k);
    end

    always_comb begin
      cluster_value[c] = '0;
      if (sel_delay[c]) begin
        cluster_value[c] = {21'd0, cl_delay_pending[c]};
      end
      if (sel_coef[c][0]) begin
        cluster_value[c] = {{16{coef_value[c][0][15]}}, coef_value[c][0]};
      end
      if (sel_coef[c][1]) begin
        cluster_value[c] = {{16{coef_value[c][1][15]}}, coef_value[c][1]};
      end
      if (sel_coef[c][2]) begin
        cluster_value[c] = {{16{coef_value[c][2][15]}}, coef_value[c][2]};
      end
    end
  end

  // REFUSALS
  assign new_ext_len  = {wdata[10:1], 1'b0};
  assign new_win_log2 = wdata[19:16];
  assign new_delay    = wdata[10:0];

  assign win_refused = (new_win_log2 > 4'd10)
                     | (new_ext_len > 11'd1024)
                     | ((new_win_log2 != 4'd0) && ((16'd1 << new_win_log2) > {5'd0, new_ext_len}));

  assign search_refused = (wdata[8:0] > wdata[24:16]) | (wdata[31:28] < 4'd10);

  assign delay_refused = (new_delay < 11'd22) | (new_delay > 11'd2045);

  assign refused = write & ( ((addr == ADDR_WIN_CFG) & win_refused)
                           | ((addr == ADDR_SEARCH_CFG) & search_refused)
                           | ((|sel_delay) & delay_refused) );

  // CLOCK GATE
  // The gate stays open during reset so that the non-zero reset values also
  // load in a simulation that starts with the reset already low.
  assign data_enable = serve | rank_rd_ack | ref_sym_q | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // PENDING SETTINGS
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_en_pending    <= 1'b0;
      cl_enable_pending <= '0;
      lms_mu_pending    <= 5'd12;
      ext_len_pending   <= '0;
      win_log2_pending  <= '0;
      cl_delay_pending  <= {NUM_CLUSTERS{11'd24}};
    end else if (write) begin
      if (addr == ADDR_CTRL) begin
        lms_en_pending    <= wdata[0];
        cl_enable_pending <= wdata[8 +: NUM_CLUSTERS];
      end

      if (addr == ADDR_LMS_CFG) begin
        lms_mu_pending <= wdata[4:0];
      end

      if (addr == ADDR_WIN_CFG && !win_refused) begin
        ext_len_pending  <= wdata[10:1];
        win_log2_pending <= new_win_log2;
      end

      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        if (sel_delay[c] && !delay_refused) begin
          cl_delay_pending[c] <= new_delay;
        end
      end
    end
  end

  // ACTIVE SETTINGS
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_en_active    <= 1'b0;
      cl_enable_active <= '0;
      lms_mu_active    <= 5'd12;
      cl_delay_active  <= {NUM_CLUSTERS{11'd24}};
    end else if (ref_sym_q) begin
      lms_en_active    <= lms_en_pending;
      cl_enable_active <= cl_enable_pending;
      lms_mu_active    <= lms_mu_pending;
      cl_delay_active  <= cl_delay_pending;
    end
  end

  // The window takes its settings at the ref_sym that starts a symbol, which is
  // the edge of the copy, so it reads the pending values directly
  assign win_ext_len = {ext_len_pending, 1'b0};
  assign win_log2    = win_log2_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_changed <= '0;
    end else begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        settings_changed[c] <= ref_sym_q
                             & ( (cl_delay_pending[c] != cl_delay_active[c])
                               | (cl_enable_pending[c] != cl_enable_active[c]) );
      end
    end
  end

  // OTHER READ-WRITE REGISTERS
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      first_win  <= 9'd0;
      last_win   <= 9'd511;
      len_log2   <= 4'd10;
    end else if (write) begin
      if (addr == ADDR_IRQ_EN) begin
        irq_enable <= wdata[5:0];
      end

      if (addr == ADDR_SEARCH_CFG && !search_refused) begin
        first_win <= wdata[8:0];
        last_win  <= wdata[24:16];
        len_log2  <= wdata[31:28];
      end
    end
  end

  // COMMAND PULSES
  assign coef_wr_data = wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en  <= '0;
      sweep_start <= 1'b0;
      sweep_stop  <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        coef_wr_en[c] <= {3{write}} & sel_coef[c];
      end
      sweep_start <= write & (addr == ADDR_SEARCH_CMD) & wdata[0] & ~wdata[1];
      sweep_stop  <= write & (addr == ADDR_SEARCH_CMD) & wdata[1];
    end
  end

  // STATUS AND INTERRUPT
  assign status_set   = {rx_gap, sym_error, refused, sweep_done, fifo_overflow, fifo_underflow};
  assign status_clear = (write && addr == ADDR_STATUS) ? wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky    <= '0;
      irq_level <= 1'b0;
    end else begin
      sticky    <= (sticky & ~status_clear) | status_set;
      irq_level <= |(sticky & irq_enable);
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;

    case (addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value = 32'({cl_enable_pending, 7'd0, lms_en_pending});
      ADDR_STATUS:      read_value = {21'd0, sweep_armed, sweep_busy, fifo_started, 2'd0, sticky};
      ADDR_IRQ_EN:      read_value = {26'd0, irq_enable};
      ADDR_FIFO_OFFSET: read_value = {16'd0, fifo_offset};
      ADDR_LMS_CFG:     read_value = {27'd0, lms_mu_pending};
      ADDR_WIN_CFG:     read_value = {12'd0, win_log2_pending, 5'd0, ext_len_pending, 1'b0};
      ADDR_SEARCH_CFG:  read_value = {len_log2, 3'd0, last_win, 7'd0, first_win};
      ADDR_RANK_COUNT:  read_value = {25'd0, rank_count};
      default:          read_value = '0;
    endcase

    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      read_value = read_value | cluster_value[c];
    end

    if (rank_hi) begin
      read_value = {6'd0, rank_hold};
    end
  end

  // HANDSHAKE AND RANK READS
  assign rank_rd_index = addr[6:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack         <= 1'b0;
      rank_rd_req <= 1'b0;
    end else begin
      if ((serve && !rank_lo_read) || rank_rd_ack) begin
        ack <= 1'b1;
      end else if (!req) begin
        ack <= 1'b0;
      end

      if (serve && rank_lo_read) begin
        rank_rd_req <= 1'b1;
      end else if (rank_rd_ack) begin
        rank_rd_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_hold <= '0;
    end else if (rank_rd_ack) begin
      rank_hold <= rank_rd_entry[57:32];
    end
  end

  // Read data has no reset, so it keeps its value through a core reset while
  // the cfg side may still be sampling it.
  always_ff @(posedge data_clk) begin
    if (rank_rd_ack) begin
      rdata <= rank_rd_entry[31:0];
    end else if (serve) begin
      rdata <= read_value;
    end
  end

endmodule
