// Scan chain outputs, driven only in shift.
module scan_port (
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [7:0] scan_out
);

  logic       shift;
  logic [7:0] tail;

  assign shift = test_mode & scan_en;

  // Scan stitching reconnects each tie cell to the last flop of its chain
  sg13g2_tielo u_tail_0 (.L_LO (tail[0]));
  sg13g2_tielo u_tail_1 (.L_LO (tail[1]));
  sg13g2_tielo u_tail_2 (.L_LO (tail[2]));
  sg13g2_tielo u_tail_3 (.L_LO (tail[3]));
  sg13g2_tielo u_tail_4 (.L_LO (tail[4]));
  sg13g2_tielo u_tail_5 (.L_LO (tail[5]));
  sg13g2_tielo u_tail_6 (.L_LO (tail[6]));
  sg13g2_tielo u_tail_7 (.L_LO (tail[7]));

  sg13g2_and2_1 u_gate_0 (.A (tail[0]), .B (shift), .X (scan_out[0]));
  sg13g2_and2_1 u_gate_1 (.A (tail[1]), .B (shift), .X (scan_out[1]));
  sg13g2_and2_1 u_gate_2 (.A (tail[2]), .B (shift), .X (scan_out[2]));
  sg13g2_and2_1 u_gate_3 (.A (tail[3]), .B (shift), .X (scan_out[3]));
  sg13g2_and2_1 u_gate_4 (.A (tail[4]), .B (shift), .X (scan_out[4]));
  sg13g2_and2_1 u_gate_5 (.A (tail[5]), .B (shift), .X (scan_out[5]));
  sg13g2_and2_1 u_gate_6 (.A (tail[6]), .B (shift), .X (scan_out[6]));
  sg13g2_and2_1 u_gate_7 (.A (tail[7]), .B (shift), .X (scan_out[7]));

endmodule
