// Echo estimate of each lane, summed over all clusters.
module echo_sum #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [NUM_CLUSTERS-1:0][27:0] sum0,
  input  logic [NUM_CLUSTERS-1:0][27:0] sum1,
  output logic [29:0]                   echo0,
  output logic [29:0]                   echo1
);

  logic [NUM_CLUSTERS-1:0][29:0] term0;
  logic [NUM_CLUSTERS-1:0][29:0] term1;
  logic [29:0]                   total0;
  logic [29:0]                   total1;

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : gen_term
    assign term0[c] = {{2{sum0[c][27]}}, sum0[c]};
    assign term1[c] = {{2{sum1[c][27]}}, sum1[c]};
  end

  always_comb begin
    total0 = '0;
    total1 = '0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      total0 = total0 + term0[c];
      total1 = total1 + term1[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo0 <= '0;
      echo1 <= '0;
    end else begin
      echo0 <= total0;
      echo1 <= total1;
    end
  end

endmodule
