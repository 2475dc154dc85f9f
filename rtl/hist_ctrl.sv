// History write port, fill count and core cycle counter shared by every history memory.
module hist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] ref_pair,
  output logic        hist_wr_en,
  output logic [9:0]  hist_wr_addr,
  output logic [19:0] hist_wr_data,
  output logic [10:0] hist_fill,
  output logic [15:0] core_cycle
);

  // Pair t is captured at the end of cycle t and written at the end of cycle t + 1,
  // so the write address trails the cycle count by one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cycle   <= '0;
      hist_wr_en   <= 1'b0;
      hist_wr_addr <= '1;
      hist_fill    <= '0;
    end else begin
      core_cycle   <= core_cycle + 16'd1;
      hist_wr_en   <= 1'b1;
      hist_wr_addr <= core_cycle[9:0];
      if (hist_wr_en && !hist_fill[10]) begin
        hist_fill <= hist_fill + 11'd1;
      end
    end
  end

  assign hist_wr_data = ref_pair;

endmodule
