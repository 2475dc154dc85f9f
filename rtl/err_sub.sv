// Error register: received pair minus the rounded echo estimate.
module err_sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [29:0] echo0,
  input  logic [29:0] echo1,
  input  logic [31:0] rx_pair,
  input  logic        rx_valid,
  output logic [15:0] err0,
  output logic [15:0] err1,
  output logic        err_valid
);

  logic [22:0] difference0;
  logic [22:0] difference1;
  logic [15:0] limited0;
  logic [15:0] limited1;

  // ROUNDED SUBTRACTION
  // rnd(echo, 8) is echo[29:8] plus echo[7], so rx - rnd(echo, 8) is rx + ~echo[29:8] + ~echo[7],
  // one adder with a carry-in
  assign difference0 = {{7{rx_pair[15]}}, rx_pair[15:0]} + ~{echo0[29], echo0[29:8]} + {22'd0, ~echo0[7]};
  assign difference1 = {{7{rx_pair[31]}}, rx_pair[31:16]} + ~{echo1[29], echo1[29:8]} + {22'd0, ~echo1[7]};

  // SATURATION
  always_comb begin
    limited0 = difference0[15:0];
    if (difference0[22:15] != {8{difference0[22]}}) begin
      limited0 = {difference0[22], {15{~difference0[22]}}};
    end
    limited1 = difference1[15:0];
    if (difference1[22:15] != {8{difference1[22]}}) begin
      limited1 = {difference1[22], {15{~difference1[22]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err0      <= '0;
      err1      <= '0;
      err_valid <= 1'b0;
    end else begin
      err0      <= rx_valid ? limited0 : '0;
      err1      <= rx_valid ? limited1 : '0;
      err_valid <= rx_valid;
    end
  end

endmodule
