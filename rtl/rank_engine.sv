// Sorted list of the largest search peaks in the rank memory.
module rank_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               cand_valid,
  input  logic [10:0]        cand_delay,
  input  logic signed [26:0] cand_acc,
  output logic               cand_ready,
  input  logic               list_clear,

  input  logic               rd_req,
  input  logic [5:0]         rd_index,
  output logic               rd_ack,
  output logic [63:0]        rd_entry,

  output logic [6:0]         count,
  output logic               rank_idle
);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    READ,
    WAIT,
    MOVE,
    PLACE
  } state_t;

  state_t      state;
  logic [25:0] new_magnitude;
  logic        new_sign;
  logic [10:0] new_delay;
  logic [25:0] last_magnitude;    // magnitude of entry count-1
  logic [5:0]  pointer;           // entry being read; writes go to pointer+1
  logic [5:0]  write_index;
  logic        full;
  logic        accept;
  logic        gate_enable;
  logic        list_clk;

  logic        mem_en;
  logic        mem_wr;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wr_data;
  logic [63:0] mem_rd_data;
  logic [63:0] new_entry;
  logic        entry_smaller;

  logic        reg_read;          // register read takes the port this cycle
  logic [1:0]  reg_phase;
  logic        reg_in_range;

  assign full          = count[6];
  assign accept        = cand_valid & cand_ready;
  assign cand_ready    = (state == IDLE);
  assign rank_idle     = (state == IDLE);
  assign new_entry     = {6'd0, new_magnitude, new_sign, 20'd0, new_delay};
  assign entry_smaller = mem_rd_data[57:32] < new_magnitude;
  assign write_index   = pointer + 6'd1;

  // REGISTER READS
  // A register read takes the port in any cycle in which the insertion does not
  // write, and holds back an insertion read or final write by one cycle.
  assign reg_read = rd_req & (reg_phase == 2'd0) & (state != MOVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_phase    <= 2'd0;
      reg_in_range <= 1'b0;
      rd_ack       <= 1'b0;
    end else begin
      if (reg_read) begin
        reg_phase    <= 2'd1;
        reg_in_range <= {1'b0, rd_index} < count;
      end else if (reg_phase == 2'd1) begin
        reg_phase <= 2'd2;
      end else begin
        reg_phase <= 2'd0;
      end
      rd_ack <= (reg_phase == 2'd1);
    end
  end

  assign rd_entry = reg_in_range ? mem_rd_data : 64'd0;

  // MEMORY PORT
  always_comb begin
    mem_en      = 1'b0;
    mem_wr      = 1'b0;
    mem_addr    = write_index;
    mem_wr_data = new_entry;

    if (reg_read) begin
      mem_en   = 1'b1;
      mem_addr = rd_index;
    end else if (state == READ) begin
      mem_en   = 1'b1;
      mem_addr = pointer;
    end else if (state == MOVE || state == PLACE) begin
      mem_en = 1'b1;
      mem_wr = 1'b1;
      if (state == MOVE && entry_smaller) begin
        mem_wr_data = mem_rd_data;
      end
    end
  end

  mem_rank u_rank (
    .clk     (clk),
    .en      (mem_en),
    .wr      (mem_wr),
    .addr    (mem_addr),
    .wr_data (mem_wr_data),
    .rd_data (mem_rd_data)
  );

  // INSERTION
  assign gate_enable = (state != IDLE) | cand_valid | list_clear;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (accept) begin
      new_magnitude <= 26'(cand_acc[26] ? -cand_acc : cand_acc);
      new_sign      <= cand_acc[26];
      new_delay     <= cand_delay;
    end
  end

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      count          <= 7'd0;
      last_magnitude <= 26'd0;
      pointer        <= 6'd0;
    end else if (list_clear) begin
      state <= IDLE;
      count <= 7'd0;
    end else begin
      // The first write of an insertion lands on the new last entry
      if (mem_wr && !reg_read && write_index == (full ? 6'd63 : count[5:0])) begin
        last_magnitude <= mem_wr_data[57:32];
        if (!full) begin
          count <= count + 7'd1;
        end
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          pointer <= full ? 6'd62 : count[5:0] - 6'd1;
          if (count == 7'd0 || (!full && new_magnitude <= last_magnitude)) begin
            state <= PLACE;
          end else if (new_magnitude <= last_magnitude) begin
            state <= IDLE;
          end else begin
            state <= READ;
          end
        end

        READ: begin
          if (!reg_read) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          state <= MOVE;
        end

        MOVE: begin
          if (entry_smaller) begin
            pointer <= pointer - 6'd1;
            if (pointer == 6'd0) begin
              state <= PLACE;
            end else begin
              state <= READ;
            end
          end else begin
            state <= IDLE;
          end
        end

        PLACE: begin
          if (!reg_read) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
