// Register port clock, replaced by scan_clk in shift.
module clk_test_mux (
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_cfg),
    .A1 (scan_clk),
    .S  (test_mode & scan_en),
    .X  (clk_out)
  );

endmodule
