  // REGISTER PORT HOST
  semaphore port_lock = new(1);
  int  ack_tick = 0;
  int  ack_cfg_edges = 0;
  int  ack_latency_min = 1000;
  int  ack_latency_max = 0;
  real core_release_ns = -1.0e9;
  real cfg_release_ns = -1.0e9;
  bit  host_read_pending = 1'b0;
  logic [31:0] rdata_hold = '0;
  bit  rdata_hold_ok = 1'b0;
  bit  ack_prev = 1'b0;
  bit  req_prev = 1'b0;
  int  ack_after_req = 0;
  int  cfg_edge = 0;
  bit  access_exempt = 1'b0;           // reset or test mode: no acknowledge timing
  int  core_reset_edges = 0;
  bit  last_access_done = 1'b0;
  bit  scan_episode = 1'b0;            // shift with scan_clk running: the shift checks judge the port

  int  shadow [256];

  always @(posedge clk_cfg) begin : port_monitor
    cfg_edge++;
    if (!rst_cfg_n) begin
      if (cfg_ack !== 1'b0)
        fail("cfg_ack high during rst_cfg_n");
      if (cfg_irq !== 1'b0)
        fail("cfg_irq high during rst_cfg_n");
      rdata_hold_ok = 1'b0;
    end else if (!scan_episode) begin
      if ($isunknown({cfg_ack, cfg_irq}))
        fail("cfg_ack or cfg_irq unknown");
      if (cfg_ack && !ack_prev && !req_prev)
        fail("cfg_ack rose without a request");
      if (!cfg_ack && ack_prev && req_prev)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && !req_prev) begin
        ack_after_req++;
        if (ack_after_req > 12)
          fail("cfg_ack stays high after cfg_req fell");
      end else begin
        ack_after_req = 0;
      end
      if (rdata_hold_ok && !host_read_pending && cfg_rdata !== rdata_hold)
        fail($sformatf("cfg_rdata changed to %h without a read (held %h)", cfg_rdata, rdata_hold));
      if (!rst_core_n) begin
        core_reset_edges++;
        if (core_reset_edges > 3 && cfg_irq)
          fail("cfg_irq high during rst_core_n");
      end else begin
        core_reset_edges = 0;
      end
    end
    ack_prev = cfg_ack;
    req_prev = cfg_req;
  end

  // idle bus lines carry junk, which the block must ignore
  task automatic bus_junk();
    cfg_addr = 8'(next_random());
    cfg_we = 1'(next_random());
    cfg_wdata = next_random();
  endtask

  // One four-phase access, made by the port process below. done is 0 when rst_cfg_n cut it off.
  bit  job_pending = 1'b0;
  bit  job_we;
  int  job_addr;
  int  job_wdata;
  int  job_rdata;
  bit  job_done;
  int  job_kind;                       // 0 raw, 1 write with model, 2 read, 3 read and compare
  int  job_expected;
  string job_what;

  task automatic port_job(input int kind, input bit we, input int addr, input int wdata, input int expected,
                          output int rdata, output bit done);
    port_lock.get();
    job_kind = kind;
    job_we = we;
    job_addr = addr;
    job_wdata = wdata;
    job_expected = expected;
    job_pending = 1'b1;
    wait (!job_pending);
    rdata = job_rdata;
    done = job_done;
    port_lock.put();
  endtask

  task automatic reg_access(input bit we, input int addr, input int wdata, output int rdata, output bit done);
    port_job(0, we, addr, wdata, 0, rdata, done);
  endtask

  // after a raw access: latency, model and expected value
  function automatic void job_finish();
    if (job_kind == 0)
      return;
    if (!job_done) begin
      fail($sformatf("access to %h cut off", job_addr));
      return;
    end
    note_latency(ack_cfg_edges, job_addr);
    if (job_kind == 1)
      model_write(job_addr, job_wdata, ack_tick);
    if (job_kind == 3 && job_rdata !== job_expected)
      fail($sformatf("%s: address %h reads %h, expected %h", job_what, job_addr, job_rdata, job_expected));
  endfunction

  initial begin : port_host
    int edges;
    forever begin
      wait (job_pending);
      job_done = 1'b0;
      job_rdata = 0;
      @(posedge clk_cfg);
      #2.0;
      if (rst_cfg_n) begin
        cfg_addr = 8'(job_addr);
        cfg_we = job_we;
        cfg_wdata = job_wdata;
        cfg_req = 1'b1;
        host_read_pending = !job_we;
        // the first access after either reset may also wait for the reset synchronizers
        access_exempt = !rst_core_n || $realtime - core_release_ns < 3.0 * cfg_period_ns
                               || $realtime - cfg_release_ns < 3.0 * cfg_period_ns || test_mode;
        edges = 0;
        forever begin
          @(posedge clk_cfg);
          if (!rst_core_n)
            access_exempt = 1'b1;
          if (!rst_cfg_n)
            break;
          edges++;
          if (cfg_ack)
            break;
          if (edges > 4000) begin
            fail($sformatf("no cfg_ack for address %h", job_addr));
            break;
          end
        end
        if (rst_cfg_n && cfg_ack) begin
          job_done = 1'b1;
          job_rdata = cfg_rdata;
          ack_tick = tick;
          ack_cfg_edges = edges;
          if (!job_we) begin
            rdata_hold = cfg_rdata;
            rdata_hold_ok = 1'b1;
            if ($isunknown(cfg_rdata))
              fail($sformatf("cfg_rdata unknown for address %h", job_addr));
          end
        end
        host_read_pending = 1'b0;
        #2.0;
        cfg_req = 1'b0;
        bus_junk();
        if (job_done) begin
          edges = 0;
          forever begin
            @(posedge clk_cfg);
            if (!cfg_ack || !rst_cfg_n)
              break;
            edges++;
            if (edges > 20) begin
              fail("cfg_ack does not fall");
              break;
            end
          end
        end
      end
      last_access_done = job_done;
      job_finish();
      job_pending = 1'b0;
    end
  end

  // cfg_ack rises 4 clk_cfg cycles after cfg_req (4 or 5 for a rank entry), seen here one edge later
  function automatic void note_latency(int edges, int addr);
    if (access_exempt)
      return;
    if (edges < ack_latency_min)
      ack_latency_min = edges;
    if (edges > ack_latency_max)
      ack_latency_max = edges;
    if (addr < 8'h80 ? edges != 5 : (edges < 5 || edges > 6))
      fail($sformatf("cfg_ack %0d clk_cfg edges after the request (address %h)", edges, addr));
  endfunction

  always @(posedge rst_core_n)
    core_release_ns = $realtime;

  always @(posedge rst_cfg_n)
    cfg_release_ns = $realtime;

  // REGISTER MAP
  function automatic bit is_cluster(int addr);
    return addr >= 8'h10 && addr < 8'h10 + 4 * ncl;
  endfunction

  function automatic bit is_mapped(int addr);
    return addr <= 8'h09 || is_cluster(addr) || addr >= 8'h80;
  endfunction

  function automatic bit write_refused(int addr, int data);
    int ext;
    int wlog;
    int first;
    int last;
    int len;
    if (addr == 8'h06) begin
      ext = data & 32'h7fe;
      wlog = (data >> 16) & 32'hf;
      return wlog > 10 || ext > 1024 || (wlog != 0 && (1 << wlog) > ext);
    end
    if (addr == 8'h07) begin
      first = data & 32'h1ff;
      last = (data >> 16) & 32'h1ff;
      len = (data >> 28) & 32'hf;
      return first > last || len < 10 || len > 15;
    end
    if (is_cluster(addr) && (addr - 8'h10) % 4 == 0)
      return (data & 32'h7ff) < 22 || (data & 32'h7ff) > 2045;
    return 1'b0;
  endfunction

  function automatic int read_value(int addr, int data);
    case (addr)
      8'h01: return data & (1 | (((1 << ncl) - 1) << 8));
      8'h03: return data & 32'h3f;
      8'h05: return data & 32'h1f;
      8'h06: return data & 32'h000f07fe;
      8'h07: return data & 32'hf1ff01ff;
      default: begin
        if (is_cluster(addr) && (addr - 8'h10) % 4 == 0)
          return data & 32'h7ff;
        if (is_cluster(addr))
          return sext(data & 32'hffff, 16);
        return 0;
      end
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < 256; a++)
      shadow[a] = 0;
    shadow[8'h00] = ID_VALUE;
    shadow[8'h05] = 12;
    shadow[8'h07] = 32'hA1FF0000;
    for (int c = 0; c < MAX_CLUSTERS; c++)
      shadow[8'h10 + 4 * c] = 24;
  endfunction

  // write with the model, the shadow and the refusal flag kept up to date
  task automatic reg_write(int addr, int data);
    int rdata;
    bit done;
    port_job(1, 1'b1, addr, data, 0, rdata, done);
  endtask

  function automatic void model_write(int addr, int data, int at_tick);
    bit refused;
    if (!is_mapped(addr) || addr == 8'h00 || addr == 8'h04 || addr == 8'h09 || addr >= 8'h80)
      return;
    if (addr == 8'h02 || addr == 8'h08) begin
      if (addr == 8'h08) begin
        ev_tick.push_back(at_tick);
        ev_addr.push_back(addr);
        ev_data.push_back(data);
      end
      return;
    end
    refused = write_refused(addr, data);
    if (refused)
      return;
    shadow[addr] = read_value(addr, data);
    ev_tick.push_back(at_tick);
    ev_addr.push_back(addr);
    ev_data.push_back(data);
  endfunction

  task automatic reg_read(int addr, output int data);
    bit done;
    port_job(2, 1'b0, addr, 0, 0, data, done);
  endtask

  task automatic reg_expect(int addr, int expected, string what);
    int data;
    bit done;
    job_what = what;
    port_job(3, 1'b0, addr, 0, expected, data, done);
  endtask

  task automatic reg_expect_shadow(int addr, string what);
    reg_expect(addr, is_mapped(addr) ? shadow[addr] : 0, what);
  endtask

  // STATUS FLAGS
  localparam int ST_UNDERFLOW = 1 << 0;
  localparam int ST_OVERFLOW  = 1 << 1;
  localparam int ST_DONE      = 1 << 2;
  localparam int ST_REFUSED   = 1 << 3;
  localparam int ST_SYM_ERROR = 1 << 4;
  localparam int ST_RX_GAP    = 1 << 5;
  localparam int ST_STARTED   = 1 << 8;
  localparam int ST_BUSY      = 1 << 9;
  localparam int ST_ARMED     = 1 << 10;

  task automatic status_expect(int expected, int mask, string what);
    int data;
    reg_read(8'h02, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  task automatic wait_cfg(int edges);
    repeat (edges) @(posedge clk_cfg);
  endtask

  task automatic irq_expect(bit level, string what);
    wait_cfg(4);
    @(negedge clk_cfg);
    if (cfg_irq !== level)
      fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, level));
  endtask

  // cfg_irq under each IRQ_EN bit alone, under the clear flags only and under all six.
  // Sticky flags only rise, so one read of STATUS before and one after each level judge it.
  task automatic irq_sweep(string what);
    int flags;
    int later;
    int enable;
    int masks [8];
    bit expected;
    bit level;
    enable = shadow[8'h03];
    reg_read(8'h02, flags);
    flags &= 32'h3f;
    if (flags == 0)
      fail($sformatf("bench: %s: no sticky flag set for the interrupt sweep", what));
    for (int b = 0; b < 6; b++)
      masks[b] = 1 << b;
    masks[6] = ~flags & 32'h3f;
    masks[7] = 32'h3f;
    foreach (masks[m]) begin
      reg_write(8'h03, masks[m]);
      wait_cfg(4);
      @(negedge clk_cfg);
      level = cfg_irq;
      reg_read(8'h02, later);
      if ((flags & masks[m]) == 0 && (later & masks[m]) != 0) begin
        fail($sformatf("%s: STATUS moved from %h to %h during the interrupt sweep", what, flags, later));
        continue;
      end
      expected = (flags & masks[m]) != 0;
      if (level !== expected)
        fail($sformatf("%s: cfg_irq %b with STATUS flags %h and IRQ_EN %h, expected %b", what, level, flags, masks[m], expected));
    end
    reg_write(8'h03, enable);
  endtask
