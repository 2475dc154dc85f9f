  // CONSTANTS
  localparam int LOG_SIZE = 1 << 18;
  localparam int MAX_CLUSTERS = 5;
  localparam int SEGMENTS = 256;
  localparam int ID_VALUE = 32'h52584645;

  // PER-TICK RECORD OF THE CORE DOMAIN
  // A tick is one rising edge of clk_core, counted from the start of the run.
  int  tick = -1;
  int  core_count = 0;                 // edges since rst_core_n rose
  int  core_epoch = 0;                 // counts rst_core_n assertions
  int  ref_serial = 0;
  int  core_base [0:SEGMENTS-1];       // ref_log index of core cycle 0 of each epoch
  int  tick_cycle [LOG_SIZE];          // core cycle C, -1 in reset or before cycle 0
  int  tick_epoch [LOG_SIZE];
  bit  tick_reset [LOG_SIZE];          // rst_core_n seen low up to the output sample
  real tick_time [LOG_SIZE];
  bit  tick_sampled [LOG_SIZE];
  bit  obs_valid [LOG_SIZE];
  bit  obs_sym [LOG_SIZE];
  logic [31:0] obs_data [LOG_SIZE];
  logic [20:0] ref_log [LOG_SIZE];     // {ref_sym, ref_data} by ref_serial

  // PER-CYCLE RECORD OF THE ADC DOMAIN
  int  adc_count = 0;
  int  adc_epoch = 0;
  int  afe_serial = 0;
  int  adc_base [0:SEGMENTS-1];
  logic [47:0] afe_log [LOG_SIZE];     // by afe_serial, the word driven during ADC cycle q
  real afe_edge_time [LOG_SIZE];       // rise that starts ADC cycle q

  // STIMULUS SETTINGS
  int unsigned ref_salt;
  int  ref_amp = 511;                  // reference samples in -ref_amp..ref_amp
  bit  ref_zero = 1'b0;
  bit  sym_sched [int];                // ref_sym per core cycle of the current epoch
  bit  afe_echo_on = 1'b0;
  int  afe_offset = 4;                 // offset the echo synthesis assumes
  int  refl_count = 0;
  int  refl_delay [16];
  int  refl_gain [16];
  int  afe_rand_even = 0;
  int  afe_rand_odd = 0;
  int  afe_imp [int];                  // extra AFE samples by index 4q + slot
  bit  afe_from_file = 1'b0;
  logic [47:0] file_afe [$];
  logic [20:0] file_ref [$];

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // reference sample s of a core epoch, as a pure function so that the AFE can echo it ahead
  function automatic int ref_value(int epoch, int sample);
    int unsigned hash;
    if (sample < 0 || ref_zero)
      return 0;
    hash = mix32(ref_salt ^ mix32(sample * 2 + epoch * 32'h9e3779b9));
    if (ref_amp >= 512)
      return int'(hash[9:0]) - ((hash[9]) ? 1024 : 0);
    return int'(hash % (2 * ref_amp + 1)) - ref_amp;
  endfunction

  function automatic logic [20:0] ref_word(int cycle);
    logic [20:0] word;
    if (afe_from_file) begin
      if (cycle < file_ref.size())
        return file_ref[cycle];
      return '0;
    end
    word[9:0] = 10'(ref_value(core_epoch, 2 * cycle));
    word[19:10] = 10'(ref_value(core_epoch, 2 * cycle + 1));
    word[20] = sym_sched.exists(cycle);
    return word;
  endfunction

  function automatic int clamp12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic logic [47:0] afe_word(int q);
    logic [47:0] word;
    int value;
    int sample;
    if (afe_from_file) begin
      if (q < file_afe.size())
        return file_afe[q];
      return '0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      value = 0;
      if (slot % 2 == 0) begin
        if (afe_echo_on) begin
          // even AFE sample 4q + slot becomes received sample s as 8 x
          sample = 2 * q + slot / 2 + 17 + 2 * afe_offset;
          for (int i = 0; i < refl_count; i++)
            value += refl_gain[i] * ref_value(core_epoch, sample - refl_delay[i]);
        end
        if (afe_rand_even > 0)
          value += random_range(-afe_rand_even, afe_rand_even);
      end else if (afe_rand_odd > 0) begin
        value += random_range(-afe_rand_odd, afe_rand_odd);
      end
      if (afe_imp.exists(4 * q + slot))
        value += afe_imp[4 * q + slot];
      word[12 * slot +: 12] = 12'(clamp12(value));
    end
    return word;
  endfunction

  // CORE EDGE
  always @(posedge clk_core) begin : core_edge
    int cycle;
    tick++;
    if (!rst_core_n) begin
      core_count = 0;
      cycle = -1;
    end else begin
      core_count++;
      cycle = core_count - 2;
    end
    if (cycle == 0)
      core_base[core_epoch] = ref_serial;
    tick_cycle[tick] = cycle;
    tick_epoch[tick] = core_epoch;
    tick_reset[tick] = !rst_core_n;
    tick_time[tick] = $realtime;
    tick_sampled[tick] = 1'b0;
    #1.0;
    if (cycle >= 0) begin
      ref_log[ref_serial] = ref_word(cycle);
      {ref_sym, ref_data} = ref_log[ref_serial];
      ref_serial++;
    end else begin
      // inputs are ignored until the first cycle after the synchronizer releases
      {ref_sym, ref_data} = 21'(next_random());
    end
  end

  always @(negedge rst_core_n) begin
    core_epoch++;
    sym_sched.delete();
    if (tick >= 0 && !tick_sampled[tick])
      tick_reset[tick] = 1'b1;
  end

  always @(negedge clk_core) begin : core_sample
    if (tick >= 0) begin
      obs_valid[tick] = fft_valid;
      obs_sym[tick] = fft_sym;
      obs_data[tick] = fft_data;
      tick_sampled[tick] = 1'b1;
      if (!rst_core_n)
        tick_reset[tick] = 1'b1;
      if ($isunknown({fft_valid, fft_sym, fft_data}))
        fail($sformatf("unknown output at tick %0d", tick));
    end
  end

  // ADC EDGE
  always @(posedge adc_clk) begin : adc_edge
    int q;
    real delay;
    if (!rst_adc_n) begin
      adc_count = 0;
      q = -1;
    end else begin
      adc_count++;
      q = adc_count - 2;
    end
    if (q == 0)
      adc_base[adc_epoch] = afe_serial;
    if (q >= 0)
      afe_edge_time[afe_serial] = $realtime;
    // data changes 1.2 to 5.2 ns after the edge
    delay = 1.2 + 3.9 * real'(random_range(0, 1000)) / 1000.0;
    #(delay);
    if (q >= 0) begin
      afe_log[afe_serial] = afe_word(q);
      afe_data = afe_log[afe_serial];
      afe_serial++;
    end else begin
      afe_data = {next_random(), next_random()};
    end
  end

  always @(negedge rst_adc_n) begin
    adc_epoch++;
  end

  // MODEL SETTINGS AND STATE
  int  ncl = 4;

  int  pend_ctrl, pend_lms_cfg, pend_win_cfg;
  int  pend_delay [MAX_CLUSTERS];
  int  search_cfg;
  int  cur_en [MAX_CLUSTERS], cur_delay [MAX_CLUSTERS];
  int  old_en [MAX_CLUSTERS], old_delay [MAX_CLUSTERS];
  int  cur_lms_en, cur_mu, cur_win_cfg;
  int  set_a;                          // ref_sym cycle of the last settings copy
  int  copy_a;                         // latest ref_sym, accepted or not
  bit  copy_for_symbol;

  int  coef_vis [MAX_CLUSTERS][3];
  int  coef_pend [MAX_CLUSTERS][3];
  int  coef_pend_at [MAX_CLUSTERS][3];
  int  lms_clamp_up = 0;               // steps beyond 17 bits that moved a coefficient to a rail
  int  lms_clamp_down = 0;

  // symbol in progress
  bit  sym_on;
  int  sym_a, sym_ext, sym_wlog, sym_w;
  int  head [1024];
  bit  head_valid, head_unsure;
  int  sym_errors_model;               // ref_sym refused by the model

  // search
  int  sw_state;                       // 0 idle, 1 armed, 2 running
  int  sw_first, sw_last, sw_len, sw_win, sw_count, sw_a;
  longint sw_acc [4];
  int  sw_unsure = 0;
  int  rk_n;
  int  rk_delay [64];
  longint rk_acc [64];
  longint cand_acc [2048];
  bit  cand_seen [2048];

  // errors and expected outputs, by core cycle modulo 16
  int  err0 [16], err1 [16];
  int  err_state [16];                 // 0 invalid, 1 valid, 2 unsure
  int  alt0 [16], alt1 [16];           // value under the previous offset
  bit  alt_ok [16];
  int  exp_kind [16];                  // 0 zero, 1 exact, 2 ambiguous body
  bit  exp_sym [16];
  logic [31:0] exp_data [16];
  logic [31:0] exp_new [16];
  logic [31:0] exp_old [16];
  bit  exp_old_ok [16];

  // SEGMENTS OF THE FIFO READ SIDE
  // Each start of the read side opens a segment. Ticks before seg_def are ambiguous (the
  // error may be valid under the old or new offset, or invalid), except inside seg_inv.
  int  nseg = 0;
  int  seg_from [SEGMENTS];
  int  seg_def [SEGMENTS];
  int  seg_off [SEGMENTS];
  int  seg_adc [SEGMENTS];
  bit  seg_known [SEGMENTS];
  bit  seg_old [SEGMENTS];
  int  seg_inv_from [SEGMENTS];
  int  seg_inv_to [SEGMENTS];
  int  amb_mask = 0;                   // 1 old, 2 gap, 4 new

  // REGISTER EVENTS FOR THE MODEL, in tick order
  int  ev_tick [$];
  int  ev_addr [$];
  int  ev_data [$];

  // FIGURES
  real min_samples_per_cycle = 1.0e9;
  int  bodies_done = 0;
  int  data_off_from = 1 << 30;        // ticks whose body data is not compared
  int  data_off_to = -1;
  int  pins_off_from = 1 << 30;        // ticks whose pins are not compared at all
  int  pins_off_to = -1;
  int  check_tick = 0;
  bit  checker_blocked = 1'b0;
  int  checked_bodies = 0;

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int sgn(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic int sext(int value, int bits);
    return (value << (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic void model_reset();
    pend_ctrl = 0;
    pend_lms_cfg = 12;
    pend_win_cfg = 0;
    search_cfg = 32'hA1FF0000;
    for (int c = 0; c < MAX_CLUSTERS; c++) begin
      pend_delay[c] = 24;
      cur_en[c] = 0;
      cur_delay[c] = 24;
      old_en[c] = 0;
      old_delay[c] = 24;
      for (int k = 0; k < 3; k++) begin
        coef_vis[c][k] = 0;
        coef_pend_at[c][k] = -1;
      end
    end
    cur_lms_en = 0;
    cur_mu = 12;
    cur_win_cfg = 0;
    set_a = -1000;
    copy_a = -1000;
    copy_for_symbol = 1'b0;
    sym_on = 1'b0;
    sw_state = 0;
    rk_n = 0;
    for (int i = 0; i < 16; i++) begin
      exp_kind[i] = 0;
      err_state[i] = 0;
    end
  endfunction

  // x of an adc epoch, zero before ADC cycle 0
  function automatic int afe_sample(int epoch, int index);
    int q;
    logic [47:0] word;
    if (index < 0)
      return 0;
    q = index / 4;
    word = afe_log[adc_base[epoch] + q];
    return sext(int'(word[12 * (index % 4) +: 12]), 12);
  endfunction

  function automatic int decimated(int epoch, int m);
    longint acc;
    int centre;
    int taps [8] = '{20671, -6400, 3303, -1865, 1041, -541, 245, -70};
    centre = 2 * m - 14;
    acc = 32768 * longint'(afe_sample(epoch, centre));
    for (int t = 0; t < 8; t++)
      acc += longint'(taps[t]) * (afe_sample(epoch, centre - 2 * t - 1) + afe_sample(epoch, centre + 2 * t + 1));
    return sat16(rnd(acc, 12));
  endfunction

  // received pair p = cycle + 1 under a segment
  function automatic void received(int seg, int cycle, output int rx0, output int rx1);
    int j;
    int n;
    j = cycle - seg_off[seg];
    rx0 = 0;
    rx1 = 0;
    if (j >= 4) begin
      n = j - 4;
      rx0 = decimated(seg_adc[seg], 2 * n);
      rx1 = decimated(seg_adc[seg], 2 * n + 1);
    end
  endfunction

  function automatic int r_at(int epoch, int sample);
    int cycle;
    logic [20:0] word;
    if (sample < 0)
      return 0;
    cycle = sample >>> 1;
    word = ref_log[core_base[epoch] + cycle];
    if (sample % 2 == 0)
      return sext(int'(word[9:0]), 10);
    return sext(int'(word[19:10]), 10);
  endfunction

  // cluster settings for the error captured at the end of cycle
  function automatic void cluster_at(int c, int cycle, output bit enabled, output int delay);
    if (cycle <= set_a + 8) begin
      enabled = old_en[c] != 0;
      delay = old_delay[c];
    end else if (cycle <= set_a + 10 && (old_en[c] != cur_en[c] || old_delay[c] != cur_delay[c])) begin
      enabled = 1'b0;
      delay = cur_delay[c];
    end else begin
      enabled = cur_en[c] != 0;
      delay = cur_delay[c];
    end
  endfunction

  function automatic void echo_at(int epoch, int cycle, output longint echo0, output longint echo1);
    bit enabled;
    int delay;
    int p;
    p = cycle + 1;
    echo0 = 0;
    echo1 = 0;
    for (int c = 0; c < ncl; c++) begin
      cluster_at(c, cycle, enabled, delay);
      if (enabled) begin
        for (int k = 0; k < 3; k++) begin
          echo0 += longint'(coef_vis[c][k]) * r_at(epoch, 2 * p - delay - k);
          echo1 += longint'(coef_vis[c][k]) * r_at(epoch, 2 * p + 1 - delay - k);
        end
      end
    end
  endfunction

  function automatic void rank_insert(int delay, longint acc);
    longint magnitude;
    int position;
    magnitude = (acc < 0) ? -acc : acc;
    position = rk_n;
    for (int i = 0; i < rk_n; i++) begin
      if (((rk_acc[i] < 0) ? -rk_acc[i] : rk_acc[i]) < magnitude) begin
        position = i;
        break;
      end
    end
    if (position >= 64)
      return;
    for (int i = ((rk_n < 64) ? rk_n : 63); i > position; i--) begin
      rk_delay[i] = rk_delay[i - 1];
      rk_acc[i] = rk_acc[i - 1];
    end
    rk_delay[position] = delay;
    rk_acc[position] = acc;
    if (rk_n < 64)
      rk_n++;
  endfunction

  function automatic void apply_event(int addr, int data);
    int c;
    int k;
    case (addr)
      8'h01: pend_ctrl = data;
      8'h05: pend_lms_cfg = data & 32'h1f;
      8'h06: pend_win_cfg = data;
      8'h07: search_cfg = data;
      8'h08: begin
        if (data & 2) begin
          sw_state = 0;
        end else if (data & 1) begin
          sw_state = 1;
        end
      end
      default: begin
        if (addr >= 8'h10 && addr < 8'h10 + 4 * ncl) begin
          c = (addr - 8'h10) / 4;
          k = (addr - 8'h10) % 4;
          if (k == 0) begin
            pend_delay[c] = data & 32'h7ff;
          end else begin
            coef_vis[c][k - 1] = sext(data & 32'hffff, 16);
            coef_pend_at[c][k - 1] = -1;
          end
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] pack_pair(int o0, int o1);
    return {16'(o1), 16'(o0)};
  endfunction

  // SEGMENT LOOKUP
  function automatic int seg_of(int t);
    for (int s = nseg - 1; s >= 0; s--)
      if (seg_from[s] <= t)
        return s;
    return 0;
  endfunction

  // 0 invalid, 1 valid, 2 ambiguous, 3 waiting for the offset
  function automatic int validity(int s, int t);
    if (t >= seg_inv_from[s] && t <= seg_inv_to[s])
      return 0;
    if (!seg_known[s])
      return 3;
    if (t >= seg_def[s])
      return 1;
    return 2;
  endfunction

  function automatic bit model_busy(int t);
    int cycle;
    cycle = tick_cycle[t];
    if (sym_on || cur_lms_en != 0 || sw_state != 0)
      return 1'b1;
    for (int d = 0; d <= 2; d++)
      if (tick_cycle[t + d] >= 0 && ref_log[core_base[tick_epoch[t]] + cycle + d][20])
        return 1'b1;
    return 1'b0;
  endfunction

  // CHECKER, one tick at a time, three ticks behind the clock
  // Returns 0 when the tick needs an offset that the test has not read yet.
  function automatic bit process_tick(int t);
    int cycle;
    int epoch;
    int s;
    int state;
    int rx0, rx1, ox0, ox1;
    longint echo0, echo1;
    int e0, e1, f0, f1;
    int slot;
    bit enabled;
    int delay;
    longint g;
    int i, c, k;
    int p;

    cycle = tick_cycle[t];
    epoch = tick_epoch[t];

    if (!tick_reset[t] && cycle >= 0) begin
      s = seg_of(t);
      state = validity(s, t);
      if (state == 3 && model_busy(t))
        return 1'b0;
    end

    while (ev_tick.size() > 0 && ev_tick[0] <= t) begin
      apply_event(ev_addr[0], ev_data[0]);
      void'(ev_tick.pop_front());
      void'(ev_addr.pop_front());
      void'(ev_data.pop_front());
    end

    if (tick_reset[t] || cycle < 0) begin
      if (tick_reset[t])
        model_reset();
      if ((obs_valid[t] || obs_sym[t] || obs_data[t] != 0) && !(t >= pins_off_from && t <= pins_off_to))
        fail($sformatf("output %b %b %h at tick %0d in reset or before cycle 0", obs_valid[t], obs_sym[t], obs_data[t], t));
      return 1'b1;
    end
    slot = cycle % 16;

    // settings copy at the end of A + 1, for every ref_sym
    if (cycle == copy_a + 1) begin
      for (int cl = 0; cl < ncl; cl++) begin
        old_en[cl] = cur_en[cl];
        old_delay[cl] = cur_delay[cl];
        cur_en[cl] = (pend_ctrl >> (8 + cl)) & 1;
        cur_delay[cl] = pend_delay[cl];
      end
      cur_lms_en = pend_ctrl & 1;
      cur_mu = pend_lms_cfg;
      cur_win_cfg = pend_win_cfg;
      set_a = copy_a;
      if (copy_for_symbol) begin
        sym_ext = cur_win_cfg & 32'h7fe;
        sym_wlog = (cur_win_cfg >> 16) & 32'hf;
      end
      if (copy_for_symbol)
        sym_w = (sym_wlog != 0) ? (1 << sym_wlog) : 0;
    end

    // receive window for the error of cycle - 2, to the pins at cycle + 2
    window_stage(cycle - 2, t);

    // ref_sym at the port during this cycle
    if (ref_log[core_base[epoch] + cycle][20]) begin
      copy_a = cycle;
      copy_for_symbol = !sym_on || cycle >= sym_a + sym_ext / 2 + 2048;
      if (copy_for_symbol) begin
        sym_on = 1'b1;
        sym_a = cycle;
        if (sw_state == 1) begin
          sw_state = 2;
          sw_first = search_cfg & 32'h1ff;
          sw_last = (search_cfg >> 16) & 32'h1ff;
          sw_len = 1 << ((search_cfg >> 28) & 32'hf);
          sw_win = sw_first;
          sw_count = 0;
          sw_a = cycle;
          for (int j = 0; j < 4; j++)
            sw_acc[j] = 0;
          rk_n = 0;
          for (int d = 0; d < 2048; d++)
            cand_seen[d] = 1'b0;
        end
        head_valid = 1'b1;
        head_unsure = 1'b0;
      end else begin
        sym_errors_model++;
      end
    end

    // coefficients as they were during C - 3
    for (int cl = 0; cl < ncl; cl++)
      for (int kk = 0; kk < 3; kk++)
        if (coef_pend_at[cl][kk] >= 0 && coef_pend_at[cl][kk] <= cycle) begin
          if (coef_pend[cl][kk] > 65536 && coef_vis[cl][kk] != 32767)
            lms_clamp_up++;
          if (coef_pend[cl][kk] < -65536 && coef_vis[cl][kk] != -32768)
            lms_clamp_down++;
          coef_vis[cl][kk] = sat16(longint'(coef_vis[cl][kk]) + coef_pend[cl][kk]);
          coef_pend_at[cl][kk] = -1;
        end

    // error register
    s = seg_of(t);
    state = validity(s, t);
    echo_at(epoch, cycle, echo0, echo1);
    e0 = 0;
    e1 = 0;
    alt_ok[slot] = 1'b0;
    if (state == 1 || state == 2) begin
      received(s, cycle, rx0, rx1);
      e0 = sat16(rx0 - rnd(echo0, 8));
      e1 = sat16(rx1 - rnd(echo1, 8));
    end
    if (state == 2 && s > 0 && seg_old[s] && seg_known[s - 1]) begin
      received(s - 1, cycle, ox0, ox1);
      alt0[slot] = sat16(ox0 - rnd(echo0, 8));
      alt1[slot] = sat16(ox1 - rnd(echo1, 8));
      alt_ok[slot] = 1'b1;
    end
    err0[slot] = e0;
    err1[slot] = e1;
    err_state[slot] = (state == 3) ? 2 : state;

    // LMS
    p = cycle + 1;
    i = cycle % (3 * ncl);
    c = i / 3;
    k = i % 3;
    cluster_at(c, cycle, enabled, delay);
    if (cur_lms_en != 0 && enabled) begin
      if (err_state[slot] == 2)
        fail($sformatf("bench: LMS update from an error of unsure validity at tick %0d", t));
      if (err_state[slot] == 1) begin
        g = longint'(e0) * r_at(epoch, 2 * p - delay - k) + longint'(e1) * r_at(epoch, 2 * p + 1 - delay - k);
        coef_pend[c][k] = int'(rnd(g, cur_mu));
        coef_pend_at[c][k] = cycle + 7;
      end
    end

    // search
    if (sw_state == 2 && cycle >= sw_a + 16) begin
      // an error of unsure validity is left out and counted, so the caller knows the sums are near
      if (err_state[slot] == 2)
        sw_unsure++;
      if (err_state[slot] == 1) begin
        for (int j = 0; j < 4; j++)
          sw_acc[j] += sgn(e0) * r_at(epoch, 2 * p - 4 * sw_win - j) + sgn(e1) * r_at(epoch, 2 * p + 1 - 4 * sw_win - j);
        sw_count++;
        if (sw_count == sw_len) begin
          for (int j = 0; j < 4; j++) begin
            rank_insert(4 * sw_win + j, sw_acc[j]);
            cand_acc[4 * sw_win + j] = sw_acc[j];
            cand_seen[4 * sw_win + j] = 1'b1;
            sw_acc[j] = 0;
          end
          sw_count = 0;
          if (sw_win == sw_last) begin
            sw_state = 0;
          end else begin
            sw_win++;
          end
        end
      end
    end

    // compare the pins with what the model put there
    compare_output(t, cycle);
    return 1'b1;
  endfunction

  function automatic void window_stage(int ecycle, int t);
    int slot;
    int oslot;
    int p;
    int b;
    int k;
    int o [2];
    int n;
    int ev [2];
    int alt [2];
    int i;
    int oo [2];
    slot = (ecycle + 16) % 16;
    oslot = (ecycle + 4) % 16;
    exp_kind[oslot] = 0;
    if (ecycle < -1 || !sym_on)
      return;
    p = ecycle + 1;
    if (ecycle < 0) begin
      err0[slot] = 0;
      err1[slot] = 0;
      err_state[slot] = 0;
    end
    ev[0] = err0[slot];
    ev[1] = err1[slot];
    alt[0] = alt0[slot];
    alt[1] = alt1[slot];
    if (p >= sym_a && p < sym_a + sym_ext / 2) begin
      for (int l = 0; l < 2; l++) begin
        k = 2 * (p - sym_a) + l;
        if (sym_w > 0 && k >= sym_ext - sym_w) begin
          head[k - (sym_ext - sym_w)] = ev[l];
          if (err_state[slot] == 0)
            head_valid = 1'b0;
          if (err_state[slot] == 2)
            head_unsure = 1'b1;
        end
      end
    end else if (p >= sym_a + sym_ext / 2 && p < sym_a + sym_ext / 2 + 2048) begin
      b = p - sym_a - sym_ext / 2;
      if (b == 0 && sym_w > 0 && head_valid && head_unsure)
        fail($sformatf("bench: head of unsure validity for the symbol at %0d", sym_a));
      for (int l = 0; l < 2; l++) begin
        n = 2 * b + l;
        o[l] = ev[l];
        oo[l] = alt[l];
        if (sym_w > 0 && head_valid && n >= 4096 - sym_w) begin
          i = n - (4096 - sym_w);
          o[l] = sat16(ev[l] + rnd(longint'(head[i] - ev[l]) * (2 * i + 1), sym_wlog + 1));
          oo[l] = sat16(alt[l] + rnd(longint'(head[i] - alt[l]) * (2 * i + 1), sym_wlog + 1));
        end
      end
      exp_sym[oslot] = (b == 0);
      if (err_state[slot] == 0) begin
        exp_kind[oslot] = 3;
      end else if (err_state[slot] == 1) begin
        exp_kind[oslot] = 1;
        exp_data[oslot] = pack_pair(o[0], o[1]);
      end else begin
        exp_kind[oslot] = 2;
        exp_new[oslot] = pack_pair(o[0], o[1]);
        exp_old[oslot] = pack_pair(oo[0], oo[1]);
        exp_old_ok[oslot] = alt_ok[slot];
      end
      if (b == 2047)
        sym_on = 1'b0;
    end
  endfunction

  function automatic bit data_on(int t);
    return !(t >= data_off_from && t <= data_off_to);
  endfunction

  function automatic void compare_output(int t, int cycle);
    int oslot;
    int mask;
    bit is_zero;
    oslot = cycle % 16;
    if (t >= pins_off_from && t <= pins_off_to)
      return;
    if (exp_kind[oslot] == 0) begin
      if (obs_valid[t] || obs_sym[t] || obs_data[t] != 0)
        fail($sformatf("output %b %b %h outside a body at cycle %0d (tick %0d)", obs_valid[t], obs_sym[t], obs_data[t], cycle, t));
      if (amb_mask != 0)
        amb_mask = amb_mask | ((amb_mask & 1) ? 2 : 0) | ((amb_mask & 3) ? 4 : 0);
      return;
    end

    // body pair
    if (!obs_valid[t] || obs_sym[t] != exp_sym[oslot])
      fail($sformatf("fft_valid %b fft_sym %b at cycle %0d, expected 1 %b", obs_valid[t], obs_sym[t], cycle, exp_sym[oslot]));
    is_zero = obs_data[t] == 0;
    if (exp_kind[oslot] == 1) begin
      amb_mask = 0;
      if (data_on(t) && obs_data[t] !== exp_data[oslot])
        fail($sformatf("fft_data %h at cycle %0d (tick %0d), expected %h", obs_data[t], cycle, t, exp_data[oslot]));
    end else if (exp_kind[oslot] == 3) begin
      if (amb_mask != 0)
        amb_mask = 2;
      if (data_on(t) && !is_zero)
        fail($sformatf("fft_data %h at cycle %0d for an invalid error, expected zero", obs_data[t], cycle));
    end else begin
      // ambiguous: old, then zeros, then new, in that order
      if (amb_mask == 0)
        amb_mask = 7;
      mask = 0;
      if ((amb_mask & 1) && exp_old_ok[oslot] && obs_data[t] == exp_old[oslot])
        mask |= 1;
      if ((amb_mask & 3) && is_zero)
        mask |= 2;
      if ((amb_mask & 7) && obs_data[t] == exp_new[oslot])
        mask |= 4;
      if (mask == 0 && data_on(t))
        fail($sformatf("fft_data %h at cycle %0d around a restart is neither old %h, zero nor new %h (stale word?)",
                       obs_data[t], cycle, exp_old[oslot], exp_new[oslot]));
      amb_mask = (mask == 0) ? 7 : mask;
    end
    if (exp_sym[oslot])
      checked_bodies++;
  endfunction

  // symbol throughput, measured on the pins
  int  rate_first = -1;
  int  rate_last = -1;
  int  rate_count = 0;
  bit  rate_prev = 1'b0;

  always @(negedge clk_core) begin : rate_monitor
    if (tick >= 0) begin
      if (fft_sym) begin
        close_rate();
        rate_first = tick;
        rate_count = 0;
      end
      if (fft_valid) begin
        rate_last = tick;
        rate_count += 2;
      end
    end
  end

  function automatic void close_rate();
    real rate;
    if (rate_first >= 0 && rate_count >= 4096) begin
      rate = real'(rate_count) / real'(rate_last - rate_first + 1);
      if (rate < min_samples_per_cycle)
        min_samples_per_cycle = rate;
      bodies_done++;
    end
    rate_first = -1;
  endfunction

  initial begin : model_checker
    model_reset();
    seg_from[0] = 0;
    seg_known[0] = 1'b0;
    seg_old[0] = 1'b0;
    seg_inv_from[0] = 0;
    seg_inv_to[0] = -1;
    nseg = 1;
    forever begin
      @(negedge clk_core);
      #0.1;
      checker_blocked = 1'b0;
      while (check_tick + 3 <= tick) begin
        if (!process_tick(check_tick)) begin
          checker_blocked = 1'b1;
          break;
        end
        check_tick++;
      end
    end
  end

  // SEGMENT CONTROL FROM THE TESTS
  // a new start of the read side is coming; old values may still leave if allow_old
  task automatic seg_break(bit allow_old);
    seg_from[nseg] = tick + 1;
    seg_known[nseg] = 1'b0;
    seg_old[nseg] = allow_old;
    seg_inv_from[nseg] = 0;
    seg_inv_to[nseg] = -1;
    nseg++;
  endtask

  task automatic seg_invalid(int from_tick, int to_tick);
    seg_inv_from[nseg - 1] = from_tick;
    seg_inv_to[nseg - 1] = to_tick;
  endtask

  // offset read from FIFO_OFFSET; valid for certain from def_tick
  task automatic seg_set(int offset, int def_tick);
    int signed_offset;
    signed_offset = (offset >= 32768) ? offset - 65536 : offset;
    seg_off[nseg - 1] = signed_offset;
    seg_adc[nseg - 1] = adc_epoch;
    seg_def[nseg - 1] = def_tick;
    seg_known[nseg - 1] = 1'b1;
  endtask

  task automatic wait_checker();
    int target;
    target = tick;
    while (check_tick <= target) begin
      @(negedge clk_core);
      if (checker_blocked && check_tick <= target - 200) begin
        fail($sformatf("bench: checker waits at tick %0d for an offset", check_tick));
        return;
      end
    end
  endtask
