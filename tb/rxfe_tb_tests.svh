  // COMMON STEPS
  int  core_tick0 [0:SEGMENTS-1];     // tick of core cycle 0 of each epoch
  int  latency_max = 0;
  int  crossing_seen [8];
  int  last_offset = 0;
  int  last_lambda = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && core_count == 1)
      core_tick0[core_epoch] = tick + 1;
  end

  function automatic int now_cycle();
    return tick_cycle[tick];
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_cycle(int cycle);
    while (tick_cycle[tick] < cycle)
      @(posedge clk_core);
  endtask

  function automatic int edge_index(real at_ns);
    return int'($floor((at_ns - core_start_ns) / period_ns + 1.0e-6));
  endfunction

  // clk_core edges from the write of word j to its capture in the error register
  function automatic int crossing_latency(int seg, int j, bit nominal);
    real write_ns;
    real capture_ns;
    int capture_tick;
    write_ns = afe_edge_time[adc_base[seg_adc[seg]] + j + 1];
    if (nominal)
      write_ns = core_start_ns + adc_phase_ns + period_ns * $floor((write_ns - core_start_ns - adc_phase_ns) / period_ns + 0.5);
    capture_tick = core_tick0[core_epoch] + j + seg_off[seg] + 1;
    capture_ns = core_start_ns + capture_tick * period_ns;
    return edge_index(capture_ns) - edge_index(write_ns);
  endfunction

  task automatic release_resets();
    #(period_ns * 0.37);
    rst_core_n = 1'b1;
    #(period_ns * 1.3);
    rst_adc_n = 1'b1;
    @(negedge clk_cfg);
    #3.0;
    rst_cfg_n = 1'b1;
  endtask

  task automatic detect_clusters();
    int data;
    ncl = 0;
    for (int c = 0; c < MAX_CLUSTERS; c++) begin
      reg_read(8'h10 + 4 * c, data);
      if (data != 24)
        break;
      ncl = c + 1;
    end
    if (ncl < 3)
      fail($sformatf("only %0d clusters answer at their delay registers", ncl));
    $display("clusters: %0d", ncl);
  endtask

  // wait for the read side to start, then read its offset
  task automatic wait_start(string what);
    int data;
    int polls;
    polls = 0;
    do begin
      reg_read(8'h02, data);
      polls++;
      if (polls > 40) begin
        fail($sformatf("%s: FIFO never started", what));
        return;
      end
    end while (!(data & ST_STARTED));
    reg_read(8'h04, data);
    if (data == 0)
      fail($sformatf("%s: FIFO_OFFSET zero after the start", what));
    seg_set(data & 32'hffff, ack_tick + 4);
    last_offset = data & 32'hffff;
    last_lambda = crossing_latency(nseg - 1, adc_count - 24, 1'b0);
    if (last_lambda < 4 || last_lambda > 6)
      fail($sformatf("%s: start latency %0d clk_core cycles, outside 4 to 6", what, last_lambda));
    $display("%s: FIFO_OFFSET %0d, start latency %0d cycles", what, data, last_lambda);
  endtask

  task automatic start_up();
    shadow_reset();
    bus_junk();
    #(period_ns * 24.0);
    release_resets();
    reg_expect(8'h00, ID_VALUE, "first access after reset");
    detect_clusters();
    wait_start("start");
  endtask

  // adc reset alone for the given number of cycles, with an optional phase step
  task automatic adc_reset(int cycles, real shift_ns, string what);
    int assert_tick;
    int release_tick;
    seg_break(1'b1);
    assert_tick = tick;
    rst_adc_n = 1'b0;
    afe_imp.delete();
    repeat (cycles) @(posedge clk_core);
    adc_next_ns = adc_next_ns + shift_ns;
    adc_phase_ns = adc_phase_ns + shift_ns;
    repeat (2) @(posedge adc_clk);
    repeat (cycles) @(posedge adc_clk);
    #(period_ns * 0.45);
    rst_adc_n = 1'b1;
    release_tick = tick;
    seg_invalid(assert_tick + 6, release_tick + 4);
    wait_start(what);
    // the restarted write side begins at word 0, so errors are valid from its capture on
    if (core_tick0[core_epoch] + seg_off[nseg - 1] + 4 < seg_def[nseg - 1])
      seg_def[nseg - 1] = core_tick0[core_epoch] + seg_off[nseg - 1] + 4;
  endtask

  task automatic schedule_symbol(int cycle);
    sym_sched[cycle] = 1'b1;
  endtask

  // centre-tap sample of an impulse at AFE sample 4q + slot, checked on the pins
  task automatic impulse_latency(int q, int slot, int value, string what);
    int m;
    int n;
    int lane;
    int cycle;
    int out_tick;
    int got;
    real capture_ns;
    int cycles;
    m = (4 * q + slot + 14) / 2;
    n = m / 2;
    lane = m % 2;
    cycle = n + 4 + seg_off[nseg - 1] + 4;
    out_tick = core_tick0[core_epoch] + cycle;
    while (tick < out_tick + 2)
      @(posedge clk_core);
    got = lane ? sext(obs_data[out_tick][31:16], 16) : sext(obs_data[out_tick][15:0], 16);
    if (got != 8 * value || !obs_valid[out_tick])
      fail($sformatf("%s: impulse %0d expected on the pins at cycle %0d lane %0d, found %0d", what, value, cycle, lane, got));
    capture_ns = afe_edge_time[adc_base[adc_epoch] + q + 1];
    cycles = edge_index(tick_time[out_tick]) - edge_index(capture_ns);
    if (cycles > latency_max)
      latency_max = cycles;
    $display("%s: AFE sample %0d (slot %0d) to fft_data in %0d clk_core cycles", what, 4 * q + slot, slot, cycles);
  endtask

  task automatic finish_checks();
    core_wait(8);
    wait_checker();
    close_rate();
    $display("checked %0d ticks, %0d symbol starts on the pins", check_tick, checked_bodies);
    if (ack_latency_max > 0)
      $display("cfg_ack after %0d to %0d clk_cfg edges", ack_latency_min, ack_latency_max);
  endtask

  // RANK LIST
  task automatic check_rank_list(string what);
    int data;
    int low;
    int high;
    int expect_low;
    wait_checker();
    reg_expect(8'h09, rk_n, {what, ": RANK_COUNT"});
    for (int e = 0; e < 64; e++) begin
      if (e > rk_n + 3 && e < 62)
        continue;
      reg_read(8'h80 + 2 * e, low);
      reg_read(8'h81 + 2 * e, high);
      if (e < rk_n) begin
        expect_low = (rk_delay[e] & 32'h7ff) | ((rk_acc[e] < 0) ? 32'h80000000 : 0);
        if (low != expect_low || high != int'((rk_acc[e] < 0) ? -rk_acc[e] : rk_acc[e]))
          fail($sformatf("%s: rank entry %0d reads %h %h, expected delay %0d acc %0d", what, e, low, high, rk_delay[e], rk_acc[e]));
      end else if (low != 0 || high != 0) begin
        fail($sformatf("%s: rank entry %0d beyond the count reads %h %h", what, e, low, high));
      end
    end
    // the high word comes from the holding register, whatever its address
    if (rk_n >= 2) begin
      reg_read(8'h80, low);
      reg_read(8'h81 + 2 * (rk_n - 1), high);
      if (high != int'((rk_acc[0] < 0) ? -rk_acc[0] : rk_acc[0]))
        fail($sformatf("%s: RANK_HI after RANK_LO[0] reads %h", what, high));
    end
  endtask

  // an entry read during a sweep must be one whole candidate of it
  int  torn_low [$];
  int  torn_high [$];

  task automatic rank_read_pair(int e);
    int low;
    int high;
    reg_read(8'h80 + 2 * e, low);
    reg_read(8'h81 + 2 * e, high);
    torn_low.push_back(low);
    torn_high.push_back(high);
  endtask

  task automatic check_torn(string what);
    int d;
    longint acc;
    wait_checker();
    while (torn_low.size() > 0) begin
      d = torn_low[0] & 32'h7ff;
      acc = cand_acc[d];
      if (!(torn_low[0] == 0 && torn_high[0] == 0)) begin
        if (!cand_seen[d] || torn_high[0] != int'((acc < 0) ? -acc : acc) || torn_low[0][31] != (acc < 0)
            || (torn_low[0] & 32'h7ffff800) != 0)
          fail($sformatf("%s: rank read %h %h is no candidate (torn?)", what, torn_low[0], torn_high[0]));
      end
      void'(torn_low.pop_front());
      void'(torn_high.pop_front());
    end
  endtask

  task automatic wait_sweep_done(string what);
    int data;
    int polls;
    polls = 0;
    do begin
      reg_read(8'h02, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: SWEEP_DONE never set", what));
        return;
      end
    end while (!(data & ST_DONE));
    if (data & (ST_BUSY | ST_ARMED))
      fail($sformatf("%s: STATUS %h with SWEEP_DONE", what, data));
  endtask

  // REFLECTIONS
  task automatic set_reflections(int c, int delay, int g0, int g1, int g2);
    refl_delay[refl_count] = delay;
    refl_gain[refl_count] = g0;
    refl_delay[refl_count + 1] = delay + 1;
    refl_gain[refl_count + 1] = g1;
    refl_delay[refl_count + 2] = delay + 2;
    refl_gain[refl_count + 2] = g2;
    refl_count += 3;
  endtask

  task automatic cluster_config(int c, int delay, int c0, int c1, int c2);
    reg_write(8'h10 + 4 * c, delay);
    reg_write(8'h11 + 4 * c, c0);
    reg_write(8'h12 + 4 * c, c1);
    reg_write(8'h13 + 4 * c, c2);
  endtask

  // count non-zero body outputs from body pair first_pair on
  function automatic int residue(int a_cycle, int ext, int first_pair);
    int count;
    int t;
    count = 0;
    for (int b = first_pair; b < 2048; b++) begin
      t = core_tick0[core_epoch] + a_cycle + ext / 2 + b + 3;
      if (obs_data[t] != 0)
        count++;
    end
    return count;
  endfunction

  // WORKLOAD FROM THE MODEL'S VECTORS
  task automatic test_workload();
    watchdog_ns = 1.0e6;
    adc_phase_ns = 0.0;
    adc_jitter_ns = 0.8;
    if (case_dir == "")
      case_dir = "tests/cases/workload";
    run_case(case_dir, 1'b1);
    close_rate();
    $display("FIGURE fft_samples_per_cycle %0.3f", (bodies_done > 0) ? min_samples_per_cycle : 0.0);
    for (int slot = 0; slot < 4; slot += 2)
      structural_latency(slot);
    $display("FIGURE afe_to_fft_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", now_cycle());
    if (bodies_done < 8)
      fail($sformatf("only %0d complete symbols on the pins", bodies_done));
  endtask

  // every other case of the model, one after the other, with all resets in between
  task automatic test_cases();
    string names [] = '{"latency", "echo", "echo_far", "echo_start", "lms", "search_low", "search_high", "window"};
    watchdog_ns = 2.0e6;
    adc_phase_ns = 0.6 * 9.435;
    foreach (names[i])
      run_case({"tests/cases/", names[i]}, i == 0);
    $display("FIGURE afe_to_fft_cycles %0d", latency_max);
  endtask

  // RANDOM STREAM
  task automatic test_stream();
    int delays [5] = '{24, 25, 301, 2045, 1000};
    int gains [5] = '{1, -1, 2, 1, -1};
    int a;
    int ext;
    int symbols;
    int data;
    int offset;
    int first_a;
    watchdog_ns = 1.0e6;
    adc_phase_ns = 0.0;
    adc_jitter_ns = 0.8;
    ref_amp = 200;
    start_up();
    offset = last_offset;

    afe_offset = seg_off[nseg - 1];
    for (int c = 0; c < ncl; c++)
      set_reflections(c, delays[c], gains[c], -gains[c], 0);
    afe_echo_on = 1'b1;
    afe_rand_even = 24;
    afe_rand_odd = 60;

    for (int c = 0; c < ncl; c++)
      cluster_config(c, delays[c], random_range(-3000, 3000), random_range(-3000, 3000), random_range(-3000, 3000));
    reg_write(8'h01, 1 | (((1 << ncl) - 1) << 8));
    reg_write(8'h05, 10);
    reg_write(8'h06, 512 | (8 << 16));
    reg_write(8'h03, 32'h3f);
    reg_write(8'h07, (13 << 28) | (6 << 16) | 5);
    reg_write(8'h08, 1);
    status_expect(ST_ARMED | ST_STARTED, 32'h73f, "workload armed");

    ext = 512;
    symbols = 8;
    first_a = now_cycle() + 40;
    for (int s = 0; s < symbols; s++)
      schedule_symbol(first_a + s * (ext / 2 + 2048));

    // LMS off from the last symbol on, so the coefficients can be read at the end
    wait_cycle(first_a + (symbols - 1) * (ext / 2 + 2048) - 300);
    reg_write(8'h01, ((1 << ncl) - 1) << 8);
    wait_cycle(first_a + symbols * (ext / 2 + 2048) + 8);
    wait_checker();

    for (int c = 0; c < ncl; c++)
      for (int k = 0; k < 3; k++)
        reg_expect(8'h11 + 4 * c + k, coef_vis[c][k], "coefficient after the LMS");
    check_rank_list("workload sweep");
    status_expect(ST_DONE | ST_STARTED, 32'h73f, "workload end");
    irq_expect(1'b1, "SWEEP_DONE interrupt");
    reg_write(8'h02, ST_DONE);
    irq_expect(1'b0, "SWEEP_DONE cleared");
    reg_expect(8'h04, offset, "FIFO_OFFSET unchanged");

    close_rate();
    $display("FIGURE fft_samples_per_cycle %0.3f", (bodies_done > 0) ? min_samples_per_cycle : 0.0);
    for (int slot = 0; slot < 4; slot += 2)
      structural_latency(slot);
    $display("FIGURE afe_to_fft_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", now_cycle());
    if (bodies_done < symbols)
      fail($sformatf("only %0d complete symbols on the pins", bodies_done));
  endtask

  // latency of an even AFE sample from the measured offset, as the impulse run measures it
  task automatic structural_latency(int slot);
    int q;
    int m;
    int cycle;
    int cycles;
    q = 400;
    m = (4 * q + slot + 14) / 2;
    cycle = m / 2 + 4 + seg_off[nseg - 1] + 4;
    cycles = edge_index(core_start_ns + (core_tick0[core_epoch] + cycle) * period_ns)
           - edge_index(afe_edge_time[adc_base[adc_epoch] + q + 1]);
    if (cycles > latency_max)
      latency_max = cycles;
  endtask

  // VECTOR FILES FROM THE MODEL
  typedef struct {
    int sym;
    int data;
  } out_pair_t;
  out_pair_t case_out [$];
  bit  case_compare = 1'b0;
  int  case_index = 0;

  always @(negedge clk_core) begin : case_monitor
    if (case_compare && fft_valid && tick >= 0) begin
      if (case_index >= case_out.size()) begin
        fail("more body pairs than the vector file holds");
      end else if (fft_sym !== 1'(case_out[case_index].sym) || fft_data !== case_out[case_index].data) begin
        fail($sformatf("body pair %0d: %b %h, vector file has %0d %h", case_index, fft_sym, fft_data,
                       case_out[case_index].sym, case_out[case_index].data));
      end
      case_index++;
    end
  end

  task automatic read_pairs(string path, output int addrs [$], output int datas [$]);
    int fd;
    int addr;
    int data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(fd, "%h %h", addr, data) == 2) begin
      if (addr == 32'hff && data == 32'hffffffff)
        break;
      addrs.push_back(addr);
      datas.push_back(data);
    end
    $fclose(fd);
  endtask

  task automatic run_case(string dir, bit first);
    int fd;
    logic [47:0] afe;
    logic [23:0] ref_w;
    int sym;
    int data;
    int addrs [$];
    int datas [$];
    int low;
    int high;
    int offset;
    int count;
    int sample;
    int q;
    int value;
    string path;
    string word;

    // stimulus
    file_afe.delete();
    file_ref.delete();
    case_out.delete();
    case_index = 0;
    case_compare = 1'b0;
    fd = $fopen({dir, "/afe.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", dir, "/afe.hex"});
      return;
    end
    while ($fscanf(fd, "%h", afe) == 1)
      file_afe.push_back(afe);
    $fclose(fd);
    fd = $fopen({dir, "/ref.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", dir, "/ref.hex"});
      return;
    end
    while ($fscanf(fd, "%h", ref_w) == 1)
      file_ref.push_back(ref_w[20:0]);
    $fclose(fd);
    $display("case %s: %0d ADC cycles, %0d core cycles", dir, file_afe.size(), file_ref.size());

    // every domain from reset, as the vectors assume
    if (!first) begin
      seg_break(1'b0);
      fork
        begin
          rst_adc_n = 1'b0;
          repeat (9) @(posedge adc_clk);
        end
        begin
          rst_core_n = 1'b0;
          repeat (9) @(posedge clk_core);
        end
        begin
          rst_cfg_n = 1'b0;
          repeat (5) @(posedge clk_cfg);
        end
      join
    end
    afe_from_file = 1'b1;
    sym_errors_model = 0;
    shadow_reset();
    bus_junk();
    if (first)
      #(period_ns * 24.0);
    release_resets();
    reg_expect(8'h00, ID_VALUE, "first access after reset");
    detect_clusters();
    wait_start("case");
    offset = last_offset;

    // writes before the first ref_sym, for this offset where the case says so
    path = $sformatf("%s/cfg_o%02d.hex", dir, offset);
    fd = $fopen(path, "r");
    if (fd == 0)
      path = {dir, "/cfg.hex"};
    else
      $fclose(fd);
    read_pairs(path, addrs, datas);
    for (int i = 0; i < addrs.size(); i++)
      reg_write(addrs[i], datas[i]);
    if (now_cycle() > 2950)
      fail($sformatf("register writes of the case ran to cycle %0d", now_cycle()));

    path = $sformatf("%s/fft_o%02d.hex", dir, offset);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("no vectors for FIFO_OFFSET %0d (%s)", offset, path));
      return;
    end
    while ($fscanf(fd, "%h %h", sym, data) == 2) begin
      if (sym == 15 && data == 32'hffffffff)
        break;
      case_out.push_back('{sym, data});
    end
    $fclose(fd);
    case_compare = 1'b1;

    // timed pending writes, each inside its window
    fd = $fopen({dir, "/cfg_run.hex"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h %h %h", low, high, sym, data) == 4) begin
        if (low == 32'hffffff)
          break;
        wait_cycle(low);
        reg_write(sym, data);
        if (tick_cycle[ack_tick] >= high)
          fail($sformatf("timed write %h acknowledged at cycle %0d, after its window end %0d", sym, tick_cycle[ack_tick], high));
      end
      $fclose(fd);
    end

    wait_cycle(file_ref.size() + 8);
    wait_checker();
    case_compare = 1'b0;
    if (case_index != case_out.size())
      fail($sformatf("%0d body pairs on the pins, the vector file has %0d", case_index, case_out.size()));

    // reads after the last output
    addrs.delete();
    datas.delete();
    path = $sformatf("%s/final_o%02d.hex", dir, offset);
    fd = $fopen(path, "r");
    if (fd == 0)
      path = {dir, "/final.hex"};
    else
      $fclose(fd);
    read_pairs(path, addrs, datas);
    if (addrs.size() == 0)
      fail({"no final reads in ", path});
    for (int i = 0; i < addrs.size(); i++)
      reg_expect(addrs[i], datas[i], {dir, " final read"});

    // impulses listed by the model give the latency
    fd = $fopen({dir, "/meta.txt"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%s", word) == 1) begin
        if (word == "impulse" && $fscanf(fd, "%d %d %d", sample, q, value) == 3)
          impulse_latency(sample / 4, sample % 4, value, {dir, " impulse"});
      end
      $fclose(fd);
    end
  endtask

  // LATENCY
  task automatic test_latency();
    int a;
    int q;
    int data;
    int phases;
    watchdog_ns = 4.0e5;
    ref_amp = 100;
    start_up();

    // canceller off, one long symbol without extension
    a = now_cycle() + 30;
    schedule_symbol(a);
    wait_cycle(a + 40);
    phases = 7;
    for (int k = 0; k < phases; k++) begin
      if (k > 0)
        adc_reset(9, period_ns / real'(phases) + 0.013, $sformatf("phase %0d", k));
      crossing_seen[last_lambda] = 1;
      q = adc_count - 2 + 12;
      afe_imp[4 * q] = 1000 - 150 * k;
      afe_imp[4 * (q + 9) + 2] = -700 + 90 * k;
      impulse_latency(q, 0, 1000 - 150 * k, $sformatf("phase %0d", k));
      impulse_latency(q + 9, 2, -700 + 90 * k, $sformatf("phase %0d", k));
    end
    if (now_cycle() > a + 2040)
      fail("latency run outgrew its symbol");
    for (int l = 3; l <= 5; l++)
      if (crossing_seen[l])
        $display("start latency %0d seen", l);
    status_expect(ST_RX_GAP | ST_STARTED, 32'h73f, "gaps of the adc resets");
    reg_write(8'h02, ST_RX_GAP);
    status_expect(ST_STARTED, 32'h73f, "RX_GAP cleared");

    // a decimator burst that saturates both ways
    a = a + 2048 + 10;
    schedule_symbol(a);
    wait_cycle(a + 20);
    q = adc_count - 2 + 10;
    afe_burst(q, 1);
    afe_burst(q + 12, -1);
    wait_cycle(a + 120);
    $display("FIGURE afe_to_fft_cycles %0d", latency_max);
  endtask

  // AFE samples that drive one decimated sample to full scale
  task automatic afe_burst(int q, int sign);
    int centre;
    int signs [8] = '{1, -1, 1, -1, 1, -1, 1, -1};
    centre = 4 * q + 16;
    afe_imp[centre] = 2047 * sign;
    for (int t = 0; t < 8; t++) begin
      afe_imp[centre + 2 * t + 1] = 2047 * sign * signs[t];
      afe_imp[centre - 2 * t - 1] = 2047 * sign * signs[t];
    end
  endtask

  // ECHO
  task automatic test_echo();
    int a;
    int data;
    int shortest;
    int set1 [5] = '{22, 23, 24, 25, 26};
    int set2 [5] = '{2045, 1024, 513, 26, 25};
    int gains [5] = '{1, -2, 2, -1, 1};
    int count;
    int lambda_long;
    int tries;
    int target;
    int other;
    int nominal;
    int d_app;
    watchdog_ns = 6.0e5;
    adc_phase_ns = 0.0;
    adc_jitter_ns = 0.8;
    ref_amp = 90;
    start_up();
    shortest = 9999;

    // delays below 22 are refused and leave the register as it was
    for (int d = 18; d < 22; d++) begin
      reg_write(8'h10, d);
      status_expect(ST_REFUSED, ST_REFUSED, $sformatf("delay %0d refused", d));
      reg_expect(8'h10, 24, "refused delay left the register");
      reg_write(8'h02, ST_REFUSED);
    end

    // symbol 1: every cluster at its own short delay, reflections exact
    afe_offset = seg_off[nseg - 1];
    refl_count = 0;
    for (int c = 0; c < ncl; c++) begin
      set_reflections(c, set1[c], gains[c], 1, -gains[c]);
      cluster_config(c, set1[c], 2048 * gains[c], 2048, -2048 * gains[c]);
    end
    afe_echo_on = 1'b1;
    reg_write(8'h01, ((1 << ncl) - 1) << 8);
    status_expect(0, ST_REFUSED, "short delays accepted");
    a = now_cycle() + 30;
    schedule_symbol(a);

    // symbol 2: long delays; the reflections change with the settings at A + 11
    wait_cycle(a + 200);
    for (int c = 0; c < ncl; c++)
      reg_write(8'h10 + 4 * c, set2[c]);
    wait_cycle(a + 2048);
    refl_count = 0;
    for (int c = 0; c < ncl; c++)
      set_reflections(c, set2[c], gains[c], 1, -gains[c]);
    wait_cycle(a + 2048 + 8);
    count = residue(a, 0, 12);
    $display("delays 22 to %0d: %0d non-zero body pairs after the settings took effect", set1[ncl - 1], count);
    if (count == 0)
      shortest = 22;
    else
      fail("short reflections not cancelled");
    a = a + 2048;
    schedule_symbol(a);
    wait_cycle(a + 2052);
    count = residue(a, 0, 12);
    $display("delays %0d, %0d, %0d: %0d non-zero body pairs", set2[0], set2[1], set2[2], count);
    if (count != 0)
      fail("long reflections not cancelled");

    // a 24-sample reflection after starts of both crossing latencies
    lambda_long = 0;
    for (int i = 0; i < 8; i++)
      crossing_seen[i] = 0;
    crossing_seen[nominal_lambda()] = 1;
    for (tries = 0; tries < 6; tries++) begin
      adc_reset(9, 0.0, "echo restart");
      crossing_seen[nominal_lambda()] = 1;
      if (crossing_count() >= 2)
        break;
    end
    for (int l = 0; l < 8; l++)
      if (crossing_seen[l])
        lambda_long = l;
    if (crossing_count() < 2)
      $display("note: one crossing latency (%0d) in %0d restarts", lambda_long, tries);
    for (int pass = 0; pass < 2; pass++) begin
      target = (pass == 0) ? lambda_long : lambda_long - 1;
      if (!crossing_seen[target])
        continue;
      tries = 0;
      while (nominal_lambda() != target && tries < 10) begin
        adc_reset(9, 0.0, "echo restart");
        tries++;
      end
      if (nominal_lambda() != target)
        continue;
      nominal = seg_off[nseg - 1] + lambda_long - target;
      d_app = 24 - 2 * (lambda_long - target);
      afe_offset = nominal;
      refl_count = 0;
      set_reflections(0, 24, 1, -1, 0);
      cluster_config(0, d_app, 2048, -2048, 0);
      reg_write(8'h01, 1 << 8);
      a = now_cycle() + 20;
      schedule_symbol(a);
      wait_cycle(a + 2052);
      count = residue(a, 0, 12);
      $display("24-sample reflection, start latency %0d, cluster at %0d: %0d non-zero body pairs", target, d_app, count);
      if (count != 0)
        fail("24-sample reflection not cancelled");
      else if (d_app < shortest)
        shortest = d_app;
    end
    $display("FIGURE shortest_echo_samples %0d", shortest);
  endtask

  function automatic int nominal_lambda();
    return crossing_latency(nseg - 1, adc_count - 40, 1'b1);
  endfunction

  function automatic int crossing_count();
    int count;
    count = 0;
    for (int l = 0; l < 8; l++)
      count += crossing_seen[l];
    return count;
  endfunction

  // LMS
  task automatic test_lms();
    int delays [5] = '{30, 101, 700, 1500, 1900};
    int gains [5][3] = '{'{2, -1, 1}, '{-1, 2, 0}, '{1, 1, -2}, '{0, 0, 0}, '{0, 0, 0}};
    int a;
    int data;
    int len;
    int diff;
    int active;
    watchdog_ns = 8.0e5;
    ref_amp = 150;
    start_up();
    active = 3;

    afe_offset = seg_off[nseg - 1];
    refl_count = 0;
    for (int c = 0; c < active; c++)
      set_reflections(c, delays[c], gains[c][0], gains[c][1], gains[c][2]);
    afe_echo_on = 1'b1;
    for (int c = 0; c < ncl; c++)
      cluster_config(c, delays[c], 0, 0, 0);
    reg_write(8'h01, 1 | (((1 << active) - 1) << 8));
    reg_write(8'h05, 9);
    len = 2048;

    // two symbols of convergence, compared bit for bit
    a = now_cycle() + 30;
    schedule_symbol(a);
    schedule_symbol(a + len);
    wait_cycle(a + len + 300);
    // a disabled cluster keeps its coefficients writable while the LMS runs
    if (ncl > active) begin
      reg_write(8'h11 + 4 * active, 16'h8001);
      reg_expect(8'h11 + 4 * active, 32'hffff8001, "disabled cluster coefficient");
    end
    wait_checker();
    for (int c = 0; c < active; c++)
      for (int k = 0; k < 3; k++)
        if (coef_vis[c][k] - 2048 * gains[c][k] > 200 || 2048 * gains[c][k] - coef_vis[c][k] > 200)
          fail($sformatf("bench: model coefficient %0d,%0d at %0d, far from %0d", c, k, coef_vis[c][k], 2048 * gains[c][k]));

    // a saturating step size, still exact
    reg_write(8'h05, 0);
    schedule_symbol(a + 2 * len);
    wait_cycle(a + 2 * len + 200);
    reg_write(8'h01, ((1 << active) - 1) << 8);
    reg_write(8'h05, 8);
    schedule_symbol(a + 3 * len);
    wait_cycle(a + 4 * len + 8);

    // LMS off now: clear the coefficients, then adapt again with a write in between
    for (int c = 0; c < active; c++)
      for (int k = 0; k < 3; k++)
        reg_write(8'h11 + 4 * c + k, 0);
    reg_write(8'h01, 1 | (((1 << active) - 1) << 8));
    a = now_cycle() + 30;
    schedule_symbol(a);
    wait_cycle(a + 600);
    data_off_from = tick;
    data_off_to = 1 << 30;
    reg_write(8'h11, 16'h4000);
    reg_write(8'h01, ((1 << active) - 1) << 8);
    schedule_symbol(a + len);
    wait_cycle(a + len + 20);

    // the coefficients adapted on from the written value
    for (int c = 0; c < active; c++)
      for (int k = 0; k < 3; k++) begin
        reg_read(8'h11 + 4 * c + k, data);
        diff = data - 2048 * gains[c][k];
        if (diff > 64 || diff < -64)
          fail($sformatf("coefficient %0d,%0d converged to %0d, expected near %0d", c, k, data, 2048 * gains[c][k]));
        model_write(8'h11 + 4 * c + k, data, ack_tick);
      end
    data_off_to = tick + 2;
    schedule_symbol(a + 2 * len);
    wait_cycle(a + 3 * len + 10);

    // cluster 0 cleared and LMS_MU 0: steps far beyond 17 bits throw the coefficients between the rails
    for (int k = 0; k < 3; k++)
      reg_write(8'h11 + k, 0);
    reg_write(8'h05, 0);
    reg_write(8'h01, 1 | (((1 << active) - 1) << 8));
    lms_clamp_up = 0;
    lms_clamp_down = 0;
    a = now_cycle() + 30;
    schedule_symbol(a);
    wait_cycle(a + 300);
    reg_write(8'h01, ((1 << active) - 1) << 8);
    reg_write(8'h05, 9);
    schedule_symbol(a + len);
    wait_cycle(a + len + 40);
    wait_checker();
    $display("LMS_MU 0: %0d steps clamped up, %0d down", lms_clamp_up, lms_clamp_down);
    if (lms_clamp_up < 4 || lms_clamp_down < 4)
      fail($sformatf("bench: only %0d and %0d clamped steps", lms_clamp_up, lms_clamp_down));
    for (int c = 0; c < active; c++)
      for (int k = 0; k < 3; k++)
        reg_expect(8'h11 + 4 * c + k, coef_vis[c][k], "coefficient after clamped steps");
    wait_cycle(a + 2 * len + 10);
  endtask

  // SEARCH
  task automatic test_search();
    int a;
    int data;
    int end_cycle;
    int magnitude;
    int rank_count;
    watchdog_ns = 8.0e5;
    ref_amp = 300;
    start_up();
    afe_offset = seg_off[nseg - 1];
    refl_count = 2;
    refl_delay[0] = 1;
    refl_gain[0] = 3;
    refl_delay[1] = 2046;
    refl_gain[1] = -2;
    afe_echo_on = 1'b1;
    afe_rand_even = 200;
    reg_write(8'h03, ST_DONE);

    // sweep of the lowest windows, with rank reads while candidates go in
    reg_write(8'h07, (10 << 28) | (2 << 16) | 0);
    reg_write(8'h08, 1);
    status_expect(ST_ARMED, ST_ARMED | ST_BUSY | ST_DONE, "sweep armed");
    a = now_cycle() + 20;
    schedule_symbol(a);
    wait_cycle(a + 200);
    status_expect(ST_BUSY, ST_ARMED | ST_BUSY | ST_DONE, "sweep busy");
    for (int w = 0; w < 3; w++) begin
      end_cycle = a + 16 + 1024 * (w + 1) - 1;
      wait_cycle(end_cycle - 2);
      for (int e = 0; e < 4 * w + 4 && e < 10; e++)
        rank_read_pair(e);
    end
    wait_sweep_done("low windows");
    irq_expect(1'b1, "SWEEP_DONE interrupt");
    irq_sweep("SWEEP_DONE");
    check_torn("low windows");
    check_rank_list("low windows");
    if (rk_delay[0] != 1)
      fail($sformatf("bench: strongest low delay %0d, expected 1", rk_delay[0]));
    reg_write(8'h02, ST_DONE);
    irq_expect(1'b0, "SWEEP_DONE cleared");

    // sweep of the highest windows; nothing of the first may remain
    reg_write(8'h07, (10 << 28) | (511 << 16) | 510);
    reg_write(8'h08, 1);
    a = next_symbol(a, 0);
    schedule_symbol(a);
    wait_cycle(a + 16 + 1024 - 2);
    for (int e = 0; e < 6; e++)
      rank_read_pair(e);
    wait_sweep_done("high windows");
    check_torn("high windows");
    check_rank_list("high windows");
    if (rk_delay[0] != 2046 || rk_acc[0] >= 0)
      fail($sformatf("bench: strongest high delay %0d acc %0d, expected 2046 negative", rk_delay[0], rk_acc[0]));
    reg_write(8'h02, ST_DONE);

    // STOP ends a running sweep without done; START while running re-arms
    reg_write(8'h07, (11 << 28) | (40 << 16) | 30);
    reg_write(8'h08, 1);
    a = next_symbol(a, 0);
    schedule_symbol(a);
    wait_cycle(a + 100);
    status_expect(ST_BUSY, ST_ARMED | ST_BUSY | ST_DONE, "long sweep busy");
    reg_write(8'h08, 1);
    status_expect(ST_ARMED, ST_ARMED | ST_BUSY | ST_DONE, "START while running");
    reg_write(8'h08, 3);
    status_expect(0, ST_ARMED | ST_BUSY | ST_DONE, "STOP wins over START");
    reg_write(8'h08, 1);
    reg_write(8'h07, (10 << 28) | (100 << 16) | 100);
    a = next_symbol(a, 0);
    schedule_symbol(a);
    wait_cycle(a + 300);
    reg_write(8'h08, 2);
    status_expect(0, ST_ARMED | ST_BUSY | ST_DONE, "STOP while running");
    wait_cycle(a + 1200);
    status_expect(0, ST_DONE, "no done after STOP");
    reg_expect(8'h09, 0, "list emptied by the stopped sweep");

    // errors made invalid by rst_adc_n are skipped, not counted
    refl_delay[2] = 30;
    refl_gain[2] = 2;
    refl_count = 3;
    reg_write(8'h07, (10 << 28) | (7 << 16) | 7);
    reg_write(8'h08, 1);
    a = next_symbol(a, 0);
    schedule_symbol(a);
    wait_cycle(a + 300);
    sw_unsure = 0;
    adc_reset(300, 0.0, "inside a search window");
    afe_offset = seg_off[nseg - 1];
    while (sw_state == 2 && sw_count < sw_len - 150)
      @(posedge clk_core);
    status_expect(ST_BUSY, ST_BUSY | ST_DONE, "window still collecting after the gap");
    wait_sweep_done("window with a gap");
    wait_checker();
    $display("window with a gap: %0d errors of unsure validity", sw_unsure);
    reg_expect(8'h09, 4, "entries of one window");
    reg_read(8'h80, data);
    reg_read(8'h81, end_cycle);
    if ((data & 32'h7ff) != 30 || rk_delay[0] != 30)
      fail($sformatf("window with a gap: strongest delay %0d, model %0d, expected 30", data & 32'h7ff, rk_delay[0]));
    if (end_cycle < -rk_acc[0] - 1200 * sw_unsure - 64 && end_cycle < rk_acc[0] - 1200 * sw_unsure - 64
        || end_cycle > -rk_acc[0] + 1200 * sw_unsure + 64 && end_cycle > rk_acc[0] + 1200 * sw_unsure + 64)
      fail($sformatf("window with a gap: magnitude %0d, model %0d with %0d unsure errors", end_cycle, rk_acc[0], sw_unsure));
    reg_write(8'h02, 32'h3f);

    // a sweep of zero errors overfills the list with ties: older entries stay, later ones are dropped
    afe_echo_on = 1'b0;
    afe_rand_even = 0;
    reg_write(8'h07, (10 << 28) | (216 << 16) | 200);
    reg_write(8'h08, 1);
    a = next_symbol(a, 0);
    schedule_symbol(a);
    wait_sweep_done("seventeen windows");
    check_rank_list("seventeen windows");
    reg_write(8'h02, ST_DONE);

    // The last window holds the strongest reflections, so its last candidate goes to entry 0
    // of a full list. The list must be final as soon as SWEEP_DONE reads back.
    afe_echo_on = 1'b1;
    refl_count = 4;
    for (int j = 0; j < 4; j++)
      refl_delay[j] = 4 * 116 + j;
    refl_gain[0] = 1;
    refl_gain[1] = -1;
    refl_gain[2] = 2;
    refl_gain[3] = -3;
    reg_write(8'h07, (10 << 28) | (116 << 16) | 100);
    reg_write(8'h08, 1);
    a = next_symbol(a, 0);
    schedule_symbol(a);
    wait_cycle(a + 16 + 17 * 1024);
    wait_sweep_done("strongest last");
    reg_read(8'h80, data);
    reg_read(8'h81, magnitude);
    reg_read(8'h09, rank_count);
    wait_checker();
    if (rk_n != 64 || rk_delay[0] != 4 * 116 + 3 || rk_acc[0] >= 0)
      fail($sformatf("bench: strongest last: %0d entries, entry 0 delay %0d acc %0d", rk_n, rk_delay[0], rk_acc[0]));
    if (data != (rk_delay[0] | ((rk_acc[0] < 0) ? 32'h80000000 : 0)) || magnitude != int'((rk_acc[0] < 0) ? -rk_acc[0] : rk_acc[0])
        || rank_count != rk_n)
      fail($sformatf("strongest last: right after SWEEP_DONE entry 0 reads %h %h and RANK_COUNT %0d, final list has %0d %0d and %0d",
                     data, magnitude, rank_count, rk_delay[0], rk_acc[0], rk_n));
    check_rank_list("strongest last");
  endtask

  function automatic int next_symbol(int previous, int ext);
    int earliest;
    earliest = previous + ext / 2 + 2048 + 2;
    return (now_cycle() + 20 > earliest) ? now_cycle() + 20 : earliest;
  endfunction

  // REGISTERS
  task automatic test_regs();
    int data;
    int addr;
    int value;
    int a;
    watchdog_ns = 6.0e5;
    ref_amp = 511;
    start_up();
    afe_rand_even = 400;
    afe_rand_odd = 400;

    // reset values
    reg_expect(8'h01, 0, "CTRL reset");
    status_expect(ST_STARTED, 32'hffffffff, "STATUS after start");
    reg_expect(8'h03, 0, "IRQ_EN reset");
    reg_expect(8'h05, 12, "LMS_CFG reset");
    reg_expect(8'h06, 0, "WIN_CFG reset");
    reg_expect(8'h07, 32'hA1FF0000, "SEARCH_CFG reset");
    reg_expect(8'h09, 0, "RANK_COUNT reset");
    for (int c = 0; c < ncl; c++)
      for (int k = 0; k < 3; k++)
        reg_expect(8'h11 + 4 * c + k, 0, "COEF reset");
    for (int e = 0; e < 64; e += 21) begin
      reg_expect(8'h80 + 2 * e, 0, "rank entry before a sweep");
      reg_expect(8'h81 + 2 * e, 0, "rank entry before a sweep");
    end

    // every writable bit
    reg_write(8'h01, 32'hffffffff);
    reg_expect_shadow(8'h01, "CTRL bits");
    reg_write(8'h03, 32'hffffffff);
    reg_expect_shadow(8'h03, "IRQ_EN bits");
    reg_write(8'h05, 32'hfffffff7);
    reg_expect_shadow(8'h05, "LMS_CFG bits");
    reg_write(8'h05, 32'hffffffe8);
    reg_expect_shadow(8'h05, "LMS_CFG bits");
    reg_write(8'h06, 32'hfff0_f800 | (10 << 16) | 1024);
    reg_expect_shadow(8'h06, "WIN_CFG upper bits ignored");
    reg_write(8'h06, 32'h000a_0400);
    reg_expect_shadow(8'h06, "WIN_CFG 1024 and 10");
    reg_write(8'h07, 32'hfe00_fe00 | (15 << 28) | (511 << 16) | 511);
    reg_expect_shadow(8'h07, "SEARCH_CFG bits");
    for (int c = 0; c < ncl; c++) begin
      reg_write(8'h10 + 4 * c, 32'hfffff800 | 2045);
      reg_expect_shadow(8'h10 + 4 * c, "CL_DELAY bits");
      reg_write(8'h11 + 4 * c, 32'h12348000);
      reg_expect(8'h11 + 4 * c, 32'hffff8000, "COEF sign extension");
      reg_write(8'h12 + 4 * c, 32'hffff7fff);
      reg_expect(8'h12 + 4 * c, 32'h00007fff, "COEF positive");
      reg_write(8'h13 + 4 * c, 32'h5555aaaa);
      reg_expect(8'h13 + 4 * c, 32'hffffaaaa, "COEF pattern");
    end

    // refused writes
    reg_write(8'h10, 100);
    foreach (refused_delays[i]) begin
      reg_write(8'h10, refused_delays[i]);
      status_expect(ST_REFUSED, ST_REFUSED, $sformatf("delay %0d refused", refused_delays[i]));
      reg_expect(8'h10, 100, "refused delay leaves the register");
      reg_write(8'h02, ST_REFUSED);
      status_expect(0, ST_REFUSED, "CFG_REFUSED cleared");
    end
    reg_write(8'h10, 22);
    reg_expect(8'h10, 22, "delay 22 accepted");
    reg_write(8'h10, 2045);
    reg_expect(8'h10, 2045, "delay 2045 accepted");
    status_expect(0, ST_REFUSED, "accepted delays");
    reg_write(8'h06, 64 | (5 << 16));
    foreach (refused_win[i]) begin
      reg_write(8'h06, refused_win[i]);
      status_expect(ST_REFUSED, ST_REFUSED, $sformatf("WIN_CFG %h refused", refused_win[i]));
      reg_expect(8'h06, 64 | (5 << 16), "refused WIN_CFG leaves the register");
      reg_write(8'h02, ST_REFUSED);
    end
    reg_write(8'h06, 2 | (1 << 16));
    reg_expect(8'h06, 2 | (1 << 16), "WIN_CFG 2 and 1");
    reg_write(8'h07, (12 << 28) | (9 << 16) | 9);
    foreach (refused_search[i]) begin
      reg_write(8'h07, refused_search[i]);
      status_expect(ST_REFUSED, ST_REFUSED, $sformatf("SEARCH_CFG %h refused", refused_search[i]));
      reg_expect(8'h07, (12 << 28) | (9 << 16) | 9, "refused SEARCH_CFG leaves the register");
      reg_write(8'h02, ST_REFUSED);
    end
    status_expect(0, ST_REFUSED, "no refusal left");

    // interrupt from CFG_REFUSED, masked and unmasked
    reg_write(8'h03, 0);
    reg_write(8'h10, 21);
    irq_expect(1'b0, "masked flag");
    reg_write(8'h03, ST_REFUSED);
    irq_expect(1'b1, "CFG_REFUSED interrupt");
    reg_write(8'h02, 32'hffff_fff7);
    irq_expect(1'b1, "W1C of other bits keeps the flag");
    irq_sweep("CFG_REFUSED");
    reg_write(8'h02, ST_REFUSED);
    irq_expect(1'b0, "CFG_REFUSED cleared");

    // unmapped and read-only addresses
    for (addr = 8'h0a; addr < 8'h80; addr++)
      if (!is_mapped(addr))
        reg_write(addr, 32'hffffffff);
    reg_write(8'h00, 0);
    reg_write(8'h04, 32'h1234);
    reg_write(8'h09, 32'h7f);
    reg_write(8'h80, 32'hffffffff);
    reg_write(8'h81, 32'hffffffff);
    for (addr = 8'h0a; addr < 8'h80; addr += ((addr < 8'h30) ? 1 : 7))
      if (!is_mapped(addr))
        reg_expect(addr, 0, "unmapped address");
    reg_expect(8'h00, ID_VALUE, "ID after writes");
    reg_expect(8'h04, last_offset, "FIFO_OFFSET after a write");
    reg_expect(8'h09, 0, "RANK_COUNT after a write");
    reg_expect(8'h80, 0, "rank entry after a write");
    for (addr = 1; addr < 8'h24; addr++)
      if (is_mapped(addr) && addr != 8'h02 && addr != 8'h04 && addr != 8'h08 && addr != 8'h09)
        reg_expect_shadow(addr, "register after unmapped writes");

    // symbol with a doubled pending write and a ref_sym inside it
    reg_write(8'h06, 0);
    reg_write(8'h05, 12);
    cluster_config(0, 100, 3000, -1500, 700);
    reg_write(8'h10, 200);
    reg_write(8'h01, 1 << 8);
    reg_write(8'h03, ST_SYM_ERROR);
    a = now_cycle() + 30;
    schedule_symbol(a);
    schedule_symbol(a + 700);
    wait_cycle(a + 800);
    status_expect(ST_SYM_ERROR, ST_SYM_ERROR | ST_RX_GAP, "ref_sym inside a symbol");
    irq_expect(1'b1, "SYM_ERROR interrupt");
    irq_sweep("SYM_ERROR");
    reg_write(8'h02, ST_SYM_ERROR);
    irq_expect(1'b0, "SYM_ERROR cleared");
    wait_cycle(a + 2060);
    if (sym_errors_model != 1)
      fail("bench: the model did not refuse the inner ref_sym");

    // random traffic, then a symbol on whatever it left pending
    for (int i = 0; i < 160; i++) begin
      addr = random_range(0, 255);
      if (addr == 8'h08 || addr == 8'h02)
        addr = 8'h03;
      value = next_random();
      if (addr == 8'h06 && random_range(0, 1))
        value = random_range(0, 1024) | (random_range(0, 10) << 16);
      if (is_cluster(addr) && (addr - 8'h10) % 4 == 0 && random_range(0, 1))
        value = random_range(22, 2045);
      if (random_range(0, 2) == 0) begin
        reg_write(addr, value);
      end else if (addr >= 8'h80 || addr == 8'h04) begin
        reg_read(addr, data);
        if (addr >= 8'h80 && data != 0)
          fail($sformatf("rank address %h reads %h before any sweep", addr, data));
      end else begin
        reg_expect_shadow(addr, "random traffic");
      end
    end
    reg_write(8'h02, 32'h3f);
    reg_write(8'h01, random_range(0, 32'hffff) | 1);
    a = now_cycle() + 30;
    schedule_symbol(a);
    wait_cycle(a + 2048 + 530);
    status_expect(ST_STARTED, 32'h73f & ~ST_REFUSED, "after the random symbol");
  endtask

  int refused_delays [] = '{0, 21, 2046, 2047, 32'hfffff815};
  int refused_win [] = '{32'h000b_0400, 32'h0000_0402, 32'h0003_0006, 32'h0001_0000, 32'h000a_03fe, 32'h000f_07fe};
  int refused_search [] = '{(12 << 28) | (4 << 16) | 5, (9 << 28) | (9 << 16) | 9, (0 << 28), (16'hffff)};

  // RESETS, EACH ALONE IN MID-TRAFFIC
  bit  traffic_on = 1'b0;

  task automatic background_traffic();
    int data;
    while (traffic_on) begin
      if (rst_cfg_n && rst_core_n) begin
        reg_read(8'h00, data);
        if (last_access_done && data != ID_VALUE)
          fail($sformatf("background read of ID gave %h", data));
      end
      wait_cfg(random_range(1, 6));
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait_cfg(30);
  endtask

  task automatic test_reset_alone();
    int a;
    int data;
    int t0;
    int release_tick;
    int count;
    watchdog_ns = 6.0e5;
    ref_amp = 400;
    start_up();
    afe_offset = seg_off[nseg - 1];
    refl_count = 0;
    set_reflections(0, 40, 1, 0, -1);
    afe_echo_on = 1'b1;
    afe_rand_even = 100;
    afe_rand_odd = 300;
    cluster_config(0, 40, 2048, 0, -2048);
    cluster_config(1, 300, 1000, -700, 500);
    reg_write(8'h01, 3 << 8);
    reg_write(8'h06, 64 | (5 << 16));
    reg_write(8'h03, 32'h3f);
    traffic_start();

    // adc reset alone inside a body
    a = now_cycle() + 30;
    schedule_symbol(a);
    wait_cycle(a + 32 + 300);
    seg_break(1'b1);
    t0 = tick;
    #(period_ns * 0.3);
    rst_adc_n = 1'b0;
    core_wait(4);
    status_expect(0, ST_STARTED, "FIFO_STARTED during rst_adc_n");
    reg_expect(8'h04, 0, "FIFO_OFFSET during rst_adc_n");
    core_wait(2);
    repeat (8) @(posedge adc_clk);
    #(period_ns * 0.6);
    rst_adc_n = 1'b1;
    seg_invalid(t0 + 6, tick + 4);
    wait_start("after rst_adc_n");
    status_expect(ST_RX_GAP, ST_RX_GAP | ST_SYM_ERROR | ST_UNDERFLOW | ST_OVERFLOW, "RX_GAP after rst_adc_n");
    irq_expect(1'b1, "RX_GAP interrupt");
    irq_sweep("RX_GAP");
    reg_write(8'h02, ST_RX_GAP);
    irq_expect(1'b0, "RX_GAP cleared");
    reg_expect(8'h10, 40, "CL_DELAY kept over rst_adc_n");
    reg_expect(8'h11, 2048, "COEF kept over rst_adc_n");
    afe_offset = seg_off[nseg - 1];
    wait_cycle(a + 32 + 2048 + 40);

    // core reset alone inside the next body, with requests before and after its end
    a = now_cycle() + 20;
    schedule_symbol(a);
    wait_cycle(a + 32 + 500);
    traffic_stop();
    seg_break(1'b0);
    t0 = tick;
    #(period_ns * 0.55);
    rst_core_n = 1'b0;
    shadow_reset();
    fork
      begin
        reg_write(8'h14, 77);
      end
      begin
        core_wait(8);
        #(period_ns * 0.2);
        rst_core_n = 1'b1;
      end
    join
    release_tick = tick;
    reg_expect(8'h14, 77, "write made during rst_core_n");
    reg_expect(8'h10, 24, "CL_DELAY reset by rst_core_n");
    reg_expect(8'h11, 0, "COEF reset by rst_core_n");
    reg_expect(8'h01, 0, "CTRL reset by rst_core_n");
    status_expect(0, 32'h63f, "STATUS flags reset by rst_core_n");
    seg_invalid(t0 + 1, release_tick + 4);
    wait_start("after rst_core_n");
    afe_offset = seg_off[nseg - 1];
    cluster_config(0, 40, 2048, 0, -2048);
    reg_write(8'h01, 1 << 8);
    reg_write(8'h03, 32'h3f);

    // a request in the first cfg cycle after rst_core_n ends
    wait_cycle(now_cycle() + 10);
    seg_break(1'b0);
    t0 = tick;
    rst_core_n = 1'b0;
    shadow_reset();
    core_wait(8);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    release_tick = tick;
    reg_expect(8'h10, 24, "first access after rst_core_n");
    seg_invalid(t0 + 1, release_tick + 4);
    wait_start("after the second rst_core_n");
    afe_offset = seg_off[nseg - 1];
    cluster_config(0, 40, 2048, 0, -2048);
    cluster_config(1, 300, 1000, -700, 500);
    reg_write(8'h01, 3 << 8);
    reg_write(8'h03, ST_SYM_ERROR);
    traffic_start();

    // cfg reset alone inside a body, with a write cut off and the interrupt restored after it
    a = now_cycle() + 20;
    schedule_symbol(a);
    schedule_symbol(a + 100);
    wait_cycle(a + 600);
    traffic_stop();
    irq_expect(1'b1, "SYM_ERROR before rst_cfg_n");
    cfg_reset_in_transfer(3, 8'h1d, 16'h1357, "cfg reset alone");
    irq_expect(1'b1, "SYM_ERROR after rst_cfg_n");
    reg_write(8'h02, ST_SYM_ERROR);
    wait_cycle(a + 2048 + 10);

    // A cluster at the longest delay right after rst_core_n reads words written before it.
    // They lie beyond the fill count and must read as zero.
    seg_break(1'b0);
    t0 = tick;
    rst_core_n = 1'b0;
    shadow_reset();
    core_wait(8);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    release_tick = tick;
    seg_invalid(t0 + 1, release_tick + 4);
    wait_start("before the longest delay");
    afe_offset = seg_off[nseg - 1];
    afe_rand_even = 0;
    afe_rand_odd = 0;
    refl_count = 0;
    set_reflections(ncl - 1, 2045, 1, 0, -1);
    cluster_config(ncl - 1, 2045, 2048, 0, -2048);
    reg_write(8'h01, 1 << (8 + ncl - 1));
    a = now_cycle() + 10;
    if (a > 600)
      fail($sformatf("bench: longest-delay symbol starts at cycle %0d, too late for an unfilled history", a));
    schedule_symbol(a);
    wait_cycle(a + 2048 + 10);
    count = residue(a, 0, 12);
    $display("longest delay after rst_core_n: %0d non-zero body pairs", count);
    if (count != 0)
      fail("reflection at 2045 not cancelled right after rst_core_n");
  endtask

  // rst_cfg_n for its minimum length, asserted after `edges` clk_cfg edges of a write
  task automatic cfg_reset_in_transfer(int edges, int addr, int value, string what);
    int old_value;
    int data;
    bit done;
    int rdata;
    reg_read(addr, old_value);
    fork
      begin
        reg_access(1'b1, addr, value, rdata, done);
      end
      begin
        @(posedge clk_cfg);
        repeat (edges) @(posedge clk_cfg);
        #(7.0 + 3.0 * edges);
        rst_cfg_n = 1'b0;
        repeat (4) @(posedge clk_cfg);
        #11.0;
        rst_cfg_n = 1'b1;
      end
    join
    reg_expect(8'h00, ID_VALUE, {what, ": first access after rst_cfg_n"});
    reg_read(addr, data);
    if (done && data != read_value(addr, value))
      fail($sformatf("%s: acknowledged write lost (%h)", what, data));
    if (data != old_value && data != read_value(addr, value))
      fail($sformatf("%s: register %h reads %h, neither old %h nor written %h", what, addr, data, old_value, value));
    shadow[addr] = data;
    if (data != old_value) begin
      ev_tick.push_back(ack_tick);
      ev_addr.push_back(addr);
      ev_data.push_back(data);
    end
  endtask

  // RESETS TOGETHER FROM A RANDOM STATE
  task automatic test_reset_all();
    int assert_tick;
    int release_tick;
    int a;
    int data;
    watchdog_ns = 8.0e5;
    ref_amp = 512;
    start_up();
    for (int round = 0; round < 2; round++) begin
      // a random state: everything running, data not compared
      data_off_from = tick;
      data_off_to = 1 << 30;
      afe_rand_even = 2047;
      afe_rand_odd = 2047;
      for (int c = 0; c < ncl; c++)
        cluster_config(c, random_range(22, 2045), random_range(-32768, 32767), random_range(-32768, 32767), random_range(-32768, 32767));
      reg_write(8'h01, random_range(0, 32'hffff) | 1);
      reg_write(8'h05, random_range(4, 14));
      reg_write(8'h06, 256 | (random_range(0, 8) << 16));
      reg_write(8'h03, 32'h3f);
      reg_write(8'h07, (10 << 28) | (random_range(300, 511) << 16) | 10);
      reg_write(8'h08, 1);
      a = now_cycle() + 20;
      schedule_symbol(a);
      wait_cycle(a + random_range(200, 1500));

      // all three at their minimum lengths, asserted within a few ns of each other
      seg_break(1'b0);
      assert_tick = tick;
      data_off_to = tick + 2;
      fork
        begin
          #(real'(random_range(0, 3000)) / 1000.0);
          rst_adc_n = 1'b0;
          repeat (8) @(posedge adc_clk);
          repeat (8) @(posedge clk_core);
          #(period_ns * 0.4);
          rst_adc_n = 1'b1;
          release_tick = tick;
        end
        begin
          #(real'(random_range(0, 3000)) / 1000.0);
          rst_core_n = 1'b0;
          repeat (8) @(posedge clk_core);
          #(period_ns * 0.7);
          rst_core_n = 1'b1;
        end
        begin
          #(real'(random_range(0, 3000)) / 1000.0);
          rst_cfg_n = 1'b0;
          repeat (4) @(posedge clk_cfg);
          #(real'(random_range(1000, 40000)) / 1000.0);
          rst_cfg_n = 1'b1;
        end
      join
      shadow_reset();
      reg_expect(8'h00, ID_VALUE, "first access after all resets");
      seg_invalid(assert_tick + 1, release_tick + 4);
      afe_rand_even = 300;
      afe_rand_odd = 300;
      for (int addr = 1; addr < 8'h24; addr++)
        if (is_mapped(addr) && addr != 8'h02 && addr != 8'h04 && addr != 8'h08)
          reg_expect_shadow(addr, "reset value after all resets");
      status_expect(0, 32'h63f, "STATUS after all resets");
      reg_expect(8'h80, 0, "rank entry after all resets");
      reg_expect(8'h81, 0, "rank high word after all resets");
      wait_start("after all resets");
      afe_offset = seg_off[nseg - 1];

      // the first symbol reads history that predates the reset: it must read as zero
      refl_count = 0;
      set_reflections(0, 2045, 1, 0, 0);
      cluster_config(0, 2045, 2048, 700, -900);
      reg_write(8'h01, 1 | (1 << 8));
      reg_write(8'h05, 11);
      reg_write(8'h07, (10 << 28) | (511 << 16) | 510);
      reg_write(8'h08, 1);
      a = now_cycle() + 10;
      schedule_symbol(a);
      wait_cycle(a + 2048 + 8);
      wait_sweep_done("sweep after all resets");
      check_rank_list("sweep after all resets");
      reg_write(8'h01, 0);
      schedule_symbol(now_cycle() + 10);
      wait_cycle(now_cycle() + 40);
      wait_checker();
      for (int k = 0; k < 3; k++)
        reg_expect(8'h11 + k, coef_vis[0][k], "coefficient after the first symbol");
      wait_cycle(now_cycle() + 2048);
    end
  endtask

  // RESETS IN EACH CYCLE OF A CROSSING
  task automatic test_reset_cross();
    int write_ack_tick;
    int a;
    int data;
    int t0;
    int old_value;
    int value;
    int rdata;
    bit done;
    real edge_ns;
    watchdog_ns = 8.0e5;
    ref_amp = 300;
    start_up();
    afe_offset = seg_off[nseg - 1];
    afe_rand_even = 500;
    afe_rand_odd = 500;
    cluster_config(0, 60, 1500, -800, 300);
    reg_write(8'h01, 1 << 8);
    traffic_start();

    // rst_adc_n at eleven phases over five cycles of a FIFO word's way to the error register
    a = now_cycle() + 20;
    schedule_symbol(a);
    schedule_symbol(a + 2048);
    wait_cycle(a + 40);
    for (int k = 0; k < 11; k++) begin
      @(posedge adc_clk);
      seg_break(1'b1);
      t0 = tick;
      #(period_ns * 0.5 * k + 0.7);
      rst_adc_n = 1'b0;
      repeat (9) @(posedge clk_core);
      repeat (8) @(posedge adc_clk);
      #(period_ns * 0.3);
      rst_adc_n = 1'b1;
      seg_invalid(t0 + 6 + k / 2, tick + 4);
      wait_start($sformatf("rst_adc_n at half cycle %0d", k));
      core_wait(random_range(5, 40));
    end
    wait_cycle(a + 4096 + 10);
    traffic_stop();
    status_expect(ST_RX_GAP, ST_RX_GAP, "gaps from rst_adc_n");
    reg_expect(8'h11, 1500, "coefficient kept over the adc resets");
    reg_write(8'h02, 32'h3f);

    // rst_core_n at each clk_cfg cycle of a write, with a symbol from core cycle 0
    for (int k = 0; k < 9; k++) begin
      value = 16'h0100 + k;
      fork
        begin
          reg_access(1'b1, 8'h12, value, rdata, done);
          write_ack_tick = ack_tick;
        end
        begin
          @(posedge clk_cfg);
          repeat (k) @(posedge clk_cfg);
          #(3.0 + 5.3 * k);
          seg_break(1'b0);
          t0 = tick;
          rst_core_n = 1'b0;
          #0.1;
          schedule_symbol(0);
          repeat (8) @(posedge clk_core);
          #(period_ns * 0.5);
          rst_core_n = 1'b1;
        end
      join
      shadow_reset();
      reg_read(8'h12, data);
      // acknowledged before the reset, or on its way then: cleared by it; acknowledged later: made after it
      if (write_ack_tick > t0 + 32 && data != value)
        fail($sformatf("write acknowledged %0d cycles after rst_core_n asserted not made (%h)", write_ack_tick - t0, data));
      if (write_ack_tick < t0 && data != 0)
        fail($sformatf("write acknowledged before rst_core_n survived it (%h)", data));
      if (data != 0 && data != value)
        fail($sformatf("write around rst_core_n left %h", data));
      if (data != 0) begin
        ev_tick.push_back(tick);
        ev_addr.push_back(8'h12);
        ev_data.push_back(data);
        shadow[8'h12] = data;
      end
      seg_invalid(t0 + 1, t0 + 12);
      wait_start($sformatf("rst_core_n at cfg cycle %0d", k));
      status_expect(ST_RX_GAP, ST_RX_GAP, "gap at the start of a symbol");
      reg_write(8'h02, ST_RX_GAP);
      core_wait(30);
    end
    reg_expect(8'h04, last_offset, "FIFO_OFFSET of the last start");

    // rst_cfg_n at each clk_cfg cycle of a write and of a read
    afe_offset = seg_off[nseg - 1];
    cluster_config(2, 500, 0, 0, 0);
    for (int k = 0; k < 10; k++)
      cfg_reset_in_transfer(k, 8'h19 + (k % 3), 16'h0200 + k, $sformatf("rst_cfg_n at edge %0d of a write", k));
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          reg_access(1'b0, 8'h11, 0, rdata, done);
          if (done && rdata != 0)
            fail($sformatf("read cut by rst_cfg_n returned %h", rdata));
        end
        begin
          @(posedge clk_cfg);
          repeat (k) @(posedge clk_cfg);
          #(9.0);
          rst_cfg_n = 1'b0;
          repeat (4) @(posedge clk_cfg);
          #7.0;
          rst_cfg_n = 1'b1;
        end
      join
      reg_expect(8'h00, ID_VALUE, $sformatf("read after a read cut at edge %0d", k));
    end
  endtask

  // WINDOW AND FIFO FLAGS
  task automatic test_window();
    int a;
    int ext [4] = '{64, 20, 100, 1024};
    int wlog [4] = '{6, 1, 0, 10};
    int data;
    int t0;
    watchdog_ns = 8.0e5;
    ref_amp = 100;
    start_up();
    afe_rand_even = 1500;
    afe_rand_odd = 1500;
    reg_write(8'h03, ST_UNDERFLOW | ST_OVERFLOW);

    a = now_cycle() + 40;
    for (int s = 0; s < 4; s++) begin
      reg_write(8'h06, ext[s] | (wlog[s] << 16));
      if (s == 0)
        a = now_cycle() + 30;
      schedule_symbol(a);
      if (s == 2) begin
        wait_cycle(a + 400);
        afe_burst(adc_count, 1);
        afe_burst(adc_count + 20, -1);
      end
      wait_cycle(a + 100);
      a = a + ext[s] / 2 + 2048;
      wait_cycle(a - 150);
    end
    wait_cycle(a + 10);

    // a gap in the extension makes the head unusable: the tail is passed unchanged
    reg_write(8'h06, 1024 | (10 << 16));
    a = now_cycle() + 30;
    schedule_symbol(a);
    wait_cycle(a + 60);
    adc_reset(9, 0.0, "gap in the extension");
    if (now_cycle() > a + 480)
      fail("restart ran into the body");
    wait_cycle(a + 512 + 2048 + 10);
    reg_write(8'h02, ST_RX_GAP);
    status_expect(0, ST_UNDERFLOW | ST_OVERFLOW, "no FIFO flags in normal running");
    irq_expect(1'b0, "no FIFO interrupt");

    // a slow adc_clk drains the FIFO, a fast one fills it
    adc_period_ns = period_ns * 1.02;
    wait_cycle(now_cycle() + 400);
    status_expect(ST_UNDERFLOW, ST_UNDERFLOW, "underflow with a slow adc_clk");
    irq_expect(1'b1, "underflow interrupt");
    reg_write(8'h02, ST_UNDERFLOW);
    adc_period_ns = period_ns * 0.98;
    wait_cycle(now_cycle() + 900);
    status_expect(ST_OVERFLOW, ST_OVERFLOW, "overflow with a fast adc_clk");
    adc_period_ns = period_ns;
    irq_sweep("FIFO flags");
    reg_write(8'h02, ST_UNDERFLOW | ST_OVERFLOW);
    adc_reset(9, 0.0, "after the FIFO flags");
    reg_write(8'h02, ST_UNDERFLOW | ST_OVERFLOW | ST_RX_GAP);
    irq_expect(1'b0, "FIFO flags cleared");
    reg_write(8'h06, 0);
    a = now_cycle() + 20;
    schedule_symbol(a);
    wait_cycle(a + 2048 + 10);
    status_expect(ST_STARTED, 32'h73f, "clean after the restart");
    test_modes();
  endtask

  // output changes seen at clk_core edges, to count the pulses that reach the core
  int  pin_changes = 0;
  logic [33:0] pins_prev;

  always @(posedge clk_core) begin
    if ({fft_valid, fft_sym, fft_data} !== pins_prev)
      pin_changes++;
    pins_prev = {fft_valid, fft_sym, fft_data};
  end

  function automatic int changes_since(int mark);
    return pin_changes - mark;
  endfunction

  // Shift with scan_clk stopped, capture, then func. The functional edges that pass while the OCC
  // switches already shift the stitched chains, so the pins are judged across shift and capture only
  // by what the clocking allows, and every domain is reset before they are compared again.
  task automatic test_modes();
    int a;
    int mark;
    int rdata;
    bit done;
    afe_rand_even = 1500;
    afe_rand_odd = 1500;
    a = now_cycle() + 20;
    schedule_symbol(a);
    wait_cycle(a + 300);
    pins_off_from = tick + 1;
    pins_off_to = 1 << 30;
    scan_clk_run = 1'b0;
    @(posedge clk_core);
    #1.0;
    test_mode = 1'b1;
    mark = pin_changes;
    core_wait(6);
    // test_mode alone changes no clock: the functional periods before shift still run
    if (changes_since(mark) < 5)
      fail($sformatf("%0d output changes in the 6 cycles after test_mode rose", changes_since(mark)));
    scan_en = 1'b1;
    scan_episode = 1'b1;
    core_wait(8);
    mark = pin_changes;

    // A read waits in the cfg domain, whose clock is the stopped scan_clk. Its answer comes from
    // core state that shift has replaced, so it is neither awaited nor judged, and the resets cut it.
    fork
      begin
        reg_access(1'b0, 8'h00, 0, rdata, done);
      end
      begin
        core_wait(30);
        if (changes_since(mark) != 0)
          fail($sformatf("%0d output changes in shift with scan_clk stopped", changes_since(mark)));
        if (cfg_ack)
          fail("cfg_ack in shift with scan_clk stopped");

        // capture: the outputs are core registers, so two pulses move them at most twice
        scan_en = 1'b0;
        mark = pin_changes;
        core_wait(40);
        if (changes_since(mark) > 2)
          fail($sformatf("%0d output changes in capture, at most 2 expected", changes_since(mark)));

        test_mode = 1'b0;
        core_wait(10);
        reset_domains();
      end
    join
    restart("after capture");

    wait_checker();
    pins_off_from = tick + 1;
    pins_off_to = 1 << 30;
    shift_with_clock();
    scan_clk_run = 1'b1;
    reset_domains();
    restart("after test mode");
  endtask

  // every reset at once, held at its minimum length
  task automatic reset_domains();
    seg_break(1'b0);
    fork
      begin
        rst_adc_n = 1'b0;
        repeat (9) @(posedge adc_clk);
      end
      begin
        rst_core_n = 1'b0;
        repeat (9) @(posedge clk_core);
      end
      begin
        rst_cfg_n = 1'b0;
        repeat (5) @(posedge clk_cfg);
      end
    join
  endtask

  // release, then an exact symbol with the pins compared again
  task automatic restart(string what);
    int a;
    scan_episode = 1'b0;
    pins_off_to = tick;
    shadow_reset();
    release_resets();
    reg_expect(8'h00, ID_VALUE, {"first access ", what});
    wait_start(what);
    a = now_cycle() + 20;
    schedule_symbol(a);
    wait_cycle(a + 2048 + 10);
  endtask

  // SHIFT WITH scan_clk RUNNING
  // The cfg domain runs on scan_clk in shift, so its outputs may move only at rising edges of
  // scan_clk. Register accesses in shift are judged only while the chains are not stitched
  // (scan_out stays low), because stitched flops shift instead of working.
  real scan_rise_ns = -1.0e9;
  int  scan_rises = 0;
  bit  chains_live = 1'b0;
  int  shift_moves = 0;
  int  shift_stray = 0;                // port outputs moving outside an access
  bit  shift_access_on = 1'b0;
  bit  shift_read_on = 1'b0;
  int  irq_rise_at = -1;
  int  irq_fall_at = -1;

  always @(posedge scan_clk) begin
    scan_rise_ns = $realtime;
    scan_rises++;
  end

  always @(negedge scan_clk) begin
    if (test_mode && scan_en && scan_out !== 8'd0)
      chains_live = 1'b1;
  end

  always @(cfg_ack or cfg_rdata or cfg_irq) begin
    if (scan_episode && test_mode && scan_en) begin
      shift_moves++;
      if (scan_clk !== 1'b1 || $realtime - scan_rise_ns > 5.0)
        fail($sformatf("cfg port output moved in shift %0.2f ns after the last scan_clk rise (scan_clk %b)",
                       $realtime - scan_rise_ns, scan_clk));
    end
  end

  always @(cfg_ack) begin
    if (scan_episode && test_mode && scan_en && !shift_access_on)
      shift_stray++;
  end

  always @(cfg_rdata) begin
    if (scan_episode && test_mode && scan_en && !shift_read_on)
      shift_stray++;
  end

  always @(cfg_irq) begin
    if (scan_episode && test_mode && scan_en) begin
      if (cfg_irq)
        irq_rise_at = scan_rises;
      else
        irq_fall_at = scan_rises;
    end
  end

  // one four-phase access driven on scan_clk; rises counts scan_clk rises from cfg_req to cfg_ack
  task automatic shift_access(bit we, int addr, int wdata, output int rdata, output int rises, output int ack_at);
    int start;
    @(negedge scan_clk);
    #5.0;
    rises = -1;
    rdata = 0;
    ack_at = -1;
    if (cfg_ack)
      shift_stray++;
    shift_access_on = 1'b1;
    shift_read_on = !we;
    cfg_addr = 8'(addr);
    cfg_we = we;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    start = scan_rises;
    while (scan_rises - start < 40) begin
      @(posedge scan_clk);
      #1.0;
      if (cfg_ack) begin
        rises = scan_rises - start;
        ack_at = scan_rises;
        rdata = cfg_rdata;
        break;
      end
    end
    @(negedge scan_clk);
    #5.0;
    cfg_req = 1'b0;
    shift_read_on = 1'b0;
    bus_junk();
    start = scan_rises;
    while (cfg_ack && scan_rises - start < 40) begin
      @(posedge scan_clk);
      #1.0;
    end
    shift_access_on = 1'b0;
  endtask

  task automatic shift_with_clock();
    int rdata [8];
    int rises [8];
    int ack_at [8];
    int flush;
    port_lock.get();
    chains_live = 1'b0;
    shift_moves = 0;
    shift_stray = 0;
    irq_rise_at = -1;
    irq_fall_at = -1;

    // enter shift by the tester protocol, scan_clk stopped low
    test_mode = 1'b1;
    core_wait(6);
    scan_episode = 1'b1;
    scan_en = 1'b1;
    core_wait(10);
    scan_clk_run = 1'b1;
    repeat (4) @(posedge scan_clk);

    // The interrupt follows IRQ_EN and the flag it enables. Both fast domains run on
    // scan_clk, so the FIFO fill stands still and no FIFO flag may be set.
    shift_access(1'b1, 8'h02, 32'h3f, rdata[0], rises[0], ack_at[0]);
    shift_access(1'b1, 8'h03, 0, rdata[1], rises[1], ack_at[1]);
    shift_access(1'b0, 8'h00, 0, rdata[2], rises[2], ack_at[2]);
    shift_access(1'b1, 8'h10, 21, rdata[3], rises[3], ack_at[3]);
    irq_rise_at = -1;
    irq_fall_at = -1;
    shift_access(1'b1, 8'h03, ST_REFUSED, rdata[4], rises[4], ack_at[4]);
    repeat (8) @(posedge scan_clk);
    shift_access(1'b0, 8'h02, 0, rdata[5], rises[5], ack_at[5]);
    shift_access(1'b1, 8'h02, ST_REFUSED, rdata[6], rises[6], ack_at[6]);
    repeat (8) @(posedge scan_clk);
    shift_access(1'b0, 8'h03, 0, rdata[7], rises[7], ack_at[7]);

    // shift on until a stitched chain shows itself at scan_out
    flush = 0;
    while (!chains_live && flush < 2048) begin
      @(posedge scan_clk);
      flush++;
    end

    // capture, then func
    scan_clk_run = 1'b0;
    if (scan_clk)
      @(negedge scan_clk);
    #5.0;
    scan_en = 1'b0;
    core_wait(12);
    test_mode = 1'b0;
    core_wait(10);
    port_lock.put();

    if (chains_live) begin
      $display("shift with scan_clk: chains stitched, %0d port output changes, all at scan_clk rises", shift_moves);
      return;
    end
    $display("shift with scan_clk: cfg_ack %0d scan_clk rises after cfg_req, cfg_irq at +%0d and +%0d",
             rises[2], irq_rise_at - ack_at[4], irq_fall_at - ack_at[6]);
    for (int i = 0; i < 8; i++)
      if (rises[i] != rises[2] || rises[i] < 4 || rises[i] > 10)
        fail($sformatf("shift access %0d: cfg_ack after %0d scan_clk rises (ID read %0d)", i, rises[i], rises[2]));
    if (rdata[2] != ID_VALUE)
      fail($sformatf("ID read in shift returned %h", rdata[2]));
    if ((rdata[5] & (ST_REFUSED | ST_UNDERFLOW | ST_OVERFLOW)) != ST_REFUSED)
      fail($sformatf("STATUS read in shift returned %h, expected CFG_REFUSED and no FIFO flag", rdata[5]));
    if (rdata[7] != ST_REFUSED)
      fail($sformatf("IRQ_EN read in shift returned %h", rdata[7]));
    if (irq_rise_at < 0 || irq_rise_at - ack_at[4] < 0 || irq_rise_at - ack_at[4] > 4)
      fail($sformatf("cfg_irq did not rise within 4 scan_clk rises of the IRQ_EN write (%0d)", irq_rise_at - ack_at[4]));
    if (irq_fall_at < 0 || irq_fall_at - ack_at[6] < 0 || irq_fall_at - ack_at[6] > 4)
      fail($sformatf("cfg_irq did not fall within 4 scan_clk rises of the W1C (%0d)", irq_fall_at - ack_at[6]));
    if (shift_stray != 0)
      fail($sformatf("%0d moves of cfg_ack or cfg_rdata in shift outside an access", shift_stray));
  endtask
