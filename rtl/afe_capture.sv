// AFE input register at the west edge.
module afe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] afe_data,
  output logic [47:0] samples
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else begin
      samples <= afe_data;
    end
  end

endmodule
