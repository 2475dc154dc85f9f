// Register port: four-phase handshake on the cfg clock, level crossing into the core.
module cfg_if (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_req,
  output logic [7:0]  core_addr,
  output logic        core_we,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  logic request;       // level into the core
  logic ack_seen;      // core acknowledge in clk_cfg
  logic irq_seen;
  logic launch;
  logic done;

  // CFG SIDE
  sync_2ff u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  sync_2ff u_irq_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (core_irq),
    .q     (irq_seen)
  );

  // A new request goes out only after the previous acknowledge has fallen in the core
  assign launch = cfg_req & ~request & ~cfg_ack & ~ack_seen;
  assign done   = request & ack_seen;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end

      if (done) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req && !ack_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The held copy has no reset, so a request cut short by rst_cfg_n keeps its
  // address and data while the core may still be serving it.
  always_ff @(posedge clk_cfg) begin
    if (launch) begin
      core_addr  <= cfg_addr;
      core_we    <= cfg_we;
      core_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= '0;
      cfg_irq   <= 1'b0;
    end else begin
      if (done && !core_we) begin
        cfg_rdata <= core_rdata;
      end
      cfg_irq <= irq_seen;
    end
  end

  // CORE SIDE
  sync_2ff u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (core_req)
  );

endmodule
