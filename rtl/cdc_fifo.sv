// Elastic FIFO from the adc domain into the core domain.
module cdc_fifo (
  // adc side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [31:0] wr_data,
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_adc_n,     // raw pin, synchronized here
  input  logic [15:0] core_cycle,
  output logic [31:0] rx_pair,
  output logic        rx_valid,
  output logic [15:0] fifo_offset,
  output logic        fifo_started,
  output logic        fifo_underflow,
  output logic        fifo_overflow
);

  // WRITE SIDE
  logic [31:0] words [8];
  logic [15:0] write_gray;
  logic [15:0] gray_flip;
  logic        write_parity;
  logic        lower_clear;
  logic [2:0]  write_slot;

  // Gray increment: flip bit 0 on even parity, else the bit above the lowest one
  always_comb begin
    write_parity = ^write_gray;
    lower_clear = 1'b1;
    gray_flip = '0;
    gray_flip[0] = ~write_parity;
    for (int i = 1; i < 15; i++) begin
      gray_flip[i] = write_parity & write_gray[i-1] & lower_clear;
      lower_clear = lower_clear & ~write_gray[i-1];
    end
    gray_flip[15] = write_parity & lower_clear;
    write_slot[0] = write_parity;
    write_slot[1] = write_parity ^ write_gray[0];
    write_slot[2] = write_parity ^ write_gray[0] ^ write_gray[1];
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_gray ^ gray_flip;
    end
  end

  // Storage keeps its words through an adc reset, because the core side
  // reads on for up to three edges before it sees the reset
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      words[write_slot] <= wr_data;
    end
  end

  // READ SIDE
  logic [15:0] gray_seen;
  logic        adc_running;
  logic [15:0] written;
  logic [15:0] read_pointer;
  logic [15:0] read_next;
  logic [12:0] block_next;
  logic        discarded;
  logic        start;
  logic        fill_zero;
  logic        fill_one;
  logic        same_block;
  logic        next_block;
  logic        fill_within;
  logic        read_valid;

  sync_2ff #(.WIDTH(16)) u_sync_pointer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (gray_seen)
  );

  sync_2ff #(.WIDTH(1)) u_sync_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_adc_n),
    .q     (adc_running)
  );

  always_comb begin
    written = gray_seen;
    for (int i = 14; i >= 0; i--) begin
      written[i] = written[i+1] ^ gray_seen[i];
    end
  end

  // Fill tests compare Gray codes, because converting the pointer to binary
  // takes a chain of fifteen gates. A fill of 0 to 7 means the same block of
  // eight words as the read pointer with a word at or above it, or the next
  // block with a word below it.
  assign read_next = read_pointer + 16'd1;
  assign block_next = read_pointer[15:3] + 13'd1;
  assign fill_zero = gray_seen == (read_pointer ^ (read_pointer >> 1));
  assign fill_one = gray_seen == (read_next ^ (read_next >> 1));
  assign same_block = gray_seen[15:3] == (read_pointer[15:3] ^ (read_pointer[15:3] >> 1));
  assign next_block = gray_seen[15:3] == (block_next ^ (block_next >> 1));
  assign fill_within = (same_block & (written[2:0] >= read_pointer[2:0]))
                     | (next_block & (written[2:0] < read_pointer[2:0]));

  assign start = discarded & ~fifo_started & ~fill_zero & ~fill_one;
  assign read_valid = adc_running & (fifo_started | start);
  assign fifo_underflow = adc_running & fifo_started & fill_zero;
  assign fifo_overflow = adc_running & fifo_started & ~fill_within;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= 1'b0;
      fifo_started <= 1'b0;
      read_pointer <= '0;
    end else if (!adc_running) begin
      discarded <= 1'b0;
      fifo_started <= 1'b0;
    end else if (!discarded) begin
      discarded <= 1'b1;
      read_pointer <= written;
    end else if (read_valid) begin
      fifo_started <= 1'b1;
      read_pointer <= read_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_offset <= '0;
    end else if (!adc_running) begin
      fifo_offset <= '0;
    end else if (start) begin
      fifo_offset <= core_cycle + 16'd1 - read_pointer;
    end
  end

  // READ REGISTER
  // The word is registered in clk_core before any arithmetic, so the crossing
  // bound covers only the storage multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_pair <= words[read_pointer[2:0]];
  end

endmodule
