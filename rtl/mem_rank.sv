// Rank list memory, 64 entries of 64 bits, with its read register at the macro pins.
module mem_rank (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [5:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wr),
    .A_REN       (en & ~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

endmodule
