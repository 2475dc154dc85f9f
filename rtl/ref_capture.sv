// Reference pair and symbol mark registers at the south edge.
module ref_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] ref_data,
  input  logic        ref_sym,
  output logic [19:0] ref_pair,
  output logic        ref_sym_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_pair  <= '0;
      ref_sym_q <= 1'b0;
    end else begin
      ref_pair  <= ref_data;
      ref_sym_q <= ref_sym;
    end
  end

endmodule
