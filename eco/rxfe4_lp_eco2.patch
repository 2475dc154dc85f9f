diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 0388da3..f2e0c0b 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -288,13 +288,15 @@ module reg_file #(
   end
 
   // READ MUX
+  // SWEEP_BUSY also reads the done pulse. Busy falls at the edge that raises the pulse and the sticky
+  // SWEEP_DONE rises at the next, so a read carried out at that next edge still finds the sweep busy.
   always_comb begin
     read_value = '0;
 
     case (addr)
       ADDR_ID:          read_value = BLOCK_ID;
       ADDR_CTRL:        read_value = 32'({cl_enable_pending, 7'd0, lms_en_pending});
-      ADDR_STATUS:      read_value = {21'd0, sweep_armed, sweep_busy, fifo_started, 2'd0, sticky};
+      ADDR_STATUS:      read_value = {21'd0, sweep_armed, sweep_busy | sweep_done, fifo_started, 2'd0, sticky};
       ADDR_IRQ_EN:      read_value = {26'd0, irq_enable};
       ADDR_FIFO_OFFSET: read_value = {16'd0, fifo_offset};
       ADDR_LMS_CFG:     read_value = {27'd0, lms_mu_pending};
diff --git a/tb/rxfe_tb.sv b/tb/rxfe_tb.sv
index 397cf3c..badc916 100644
--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -92,6 +92,7 @@ module rxfe_tb;
   real adc_jitter_ns = 0.0;
   real adc_phase_ns = 0.3 * 9.435;     // adc_clk rise after the clk_core rise
   real cfg_start_ns = 2.7;
+  real cfg_delay_ns = 0.0;             // once, before the next rise
   real last_adc_rise_ns = -100.0;
   bit  adc_hold = 1'b0;
   int  adc_skipped = 0;
@@ -147,6 +148,12 @@ module rxfe_tb;
       #(cfg_period_ns / 2.0);
       clk_cfg = 1'b0;
       #(cfg_period_ns / 2.0);
+      // a delayed rise moves the whole grid, so the rises stay at cfg_start_ns + n * cfg_period_ns
+      if (cfg_delay_ns > 0.0) begin
+        #(cfg_delay_ns);
+        cfg_start_ns += cfg_delay_ns;
+        cfg_delay_ns = 0.0;
+      end
     end
   end
 
@@ -199,7 +206,7 @@ module rxfe_tb;
   bit tests_go = 1'b0;
   bit tests_done = 1'b0;
   string known_tests [] = '{"workload", "stream", "cases", "latency", "echo", "lms", "search", "regs",
-                            "reset_alone", "reset_all", "reset_cross", "window"};
+                            "reset_alone", "reset_all", "reset_cross", "window", "sweep_end"};
 
   initial begin wait (tests_go); if (test_name == "workload") begin test_workload(); tests_done = 1'b1; end end
   initial begin wait (tests_go); if (test_name == "stream") begin test_stream(); tests_done = 1'b1; end end
@@ -213,6 +220,7 @@ module rxfe_tb;
   initial begin wait (tests_go); if (test_name == "reset_all") begin test_reset_all(); tests_done = 1'b1; end end
   initial begin wait (tests_go); if (test_name == "reset_cross") begin test_reset_cross(); tests_done = 1'b1; end end
   initial begin wait (tests_go); if (test_name == "window") begin test_window(); tests_done = 1'b1; end end
+  initial begin wait (tests_go); if (test_name == "sweep_end") begin test_sweep_end(); tests_done = 1'b1; end end
 
   initial begin : unknown_test
     wait (tests_go);
diff --git a/tb/rxfe_tb_model.svh b/tb/rxfe_tb_model.svh
index 3e04468..d366785 100644
--- a/tb/rxfe_tb_model.svh
+++ b/tb/rxfe_tb_model.svh
@@ -570,25 +570,27 @@
       if (copy_for_symbol) begin
         sym_on = 1'b1;
         sym_a = cycle;
-        if (sw_state == 1) begin
-          sw_state = 2;
-          sw_first = search_cfg & 32'h1ff;
-          sw_last = (search_cfg >> 16) & 32'h1ff;
-          sw_len = 1 << ((search_cfg >> 28) & 32'hf);
-          sw_win = sw_first;
-          sw_count = 0;
-          sw_a = cycle;
-          for (int j = 0; j < 4; j++)
-            sw_acc[j] = 0;
-          rk_n = 0;
-          for (int d = 0; d < 2048; d++)
-            cand_seen[d] = 1'b0;
-        end
         head_valid = 1'b1;
         head_unsure = 1'b0;
       end else begin
         sym_errors_model++;
       end
+
+      // sweep start at any ref_sym
+      if (sw_state == 1) begin
+        sw_state = 2;
+        sw_first = search_cfg & 32'h1ff;
+        sw_last = (search_cfg >> 16) & 32'h1ff;
+        sw_len = 1 << ((search_cfg >> 28) & 32'hf);
+        sw_win = sw_first;
+        sw_count = 0;
+        sw_a = cycle;
+        for (int j = 0; j < 4; j++)
+          sw_acc[j] = 0;
+        rk_n = 0;
+        for (int d = 0; d < 2048; d++)
+          cand_seen[d] = 1'b0;
+      end
     end
 
     // coefficients as they were during C - 4
diff --git a/tb/rxfe_tb_port.svh b/tb/rxfe_tb_port.svh
index c224b4c..cf04454 100644
--- a/tb/rxfe_tb_port.svh
+++ b/tb/rxfe_tb_port.svh
@@ -296,6 +296,42 @@
     reg_expect(addr, is_mapped(addr) ? shadow[addr] : 0, what);
   endtask
 
+  // READ AT A CHOSEN CLK_CORE EDGE
+  // The core carries out a request at its third edge after the clk_cfg rise that launches it, and the host
+  // launches at the rise after the one it waits for. clk_cfg is asynchronous, so the bench delays one rise to
+  // put the launch in the middle of the clk_core cycle that starts three edges before at_tick.
+  task automatic reg_read_at(int addr, int at_tick, output int data);
+    real launch_ns;
+    real rise_ns;
+    int served;
+
+    // launch in mid-cycle
+    launch_ns = core_start_ns + (real'(at_tick - 3) + 0.5) * period_ns;
+    rise_ns = cfg_start_ns + cfg_period_ns * $floor((launch_ns - cfg_period_ns - cfg_start_ns) / cfg_period_ns);
+    if (rise_ns < $realtime + 1.0) begin
+      fail($sformatf("bench: read for tick %0d asked at tick %0d, too late to place", at_tick, tick));
+      reg_read(addr, data);
+      return;
+    end
+
+    // The clock takes the delay at the end of every low phase, so it is set after the rise before rise_ns.
+    if ($realtime < rise_ns - cfg_period_ns + 1.0)
+      #(rise_ns - cfg_period_ns + 1.0 - $realtime);
+    cfg_delay_ns = $floor((launch_ns - cfg_period_ns - rise_ns) * 1000.0) / 1000.0;
+
+    // read and launch check
+    fork
+      reg_read(addr, data);
+      begin
+        @(posedge cfg_req);
+        launch_ns = cfg_start_ns + cfg_period_ns * $ceil(($realtime - cfg_start_ns) / cfg_period_ns);
+        served = int'($floor((launch_ns - core_start_ns) / period_ns)) + 3;
+        if (served != at_tick)
+          fail($sformatf("bench: read for tick %0d carried out at tick %0d", at_tick, served));
+      end
+    join
+  endtask
+
   // STATUS FLAGS
   localparam int ST_UNDERFLOW = 1 << 0;
   localparam int ST_OVERFLOW  = 1 << 1;
diff --git a/tb/rxfe_tb_tests.svh b/tb/rxfe_tb_tests.svh
index b599365..0d71e86 100644
--- a/tb/rxfe_tb_tests.svh
+++ b/tb/rxfe_tb_tests.svh
@@ -878,7 +878,7 @@
     int end_cycle;
     int magnitude;
     int rank_count;
-    watchdog_ns = 8.0e5;
+    watchdog_ns = 1.5e6;
     ref_amp = 300;
     start_up();
     afe_offset = seg_off[nseg - 1];
@@ -1018,6 +1018,9 @@
       fail($sformatf("strongest last: right after SWEEP_DONE entry 0 reads %h %h and RANK_COUNT %0d, final list has %0d %0d and %0d",
                      data, magnitude, rank_count, rk_delay[0], rk_acc[0], rk_n));
     check_rank_list("strongest last");
+
+    // STATUS around the end of a sweep
+    sweep_end_cases();
   endtask
 
   function automatic int next_symbol(int previous, int ext);
@@ -1026,6 +1029,237 @@
     return (now_cycle() + 20 > earliest) ? now_cycle() + 20 : earliest;
   endfunction
 
+  // SWEEP END
+  // Around the end of a sweep STATUS reads SWEEP_BUSY before it and SWEEP_DONE after it. Both low is what a
+  // stopped sweep shows, so no read may return it for a sweep that runs to its end. The cases run alone and at
+  // the end of the search run, which keeps them among the bench's twelve runs.
+  int  sweep_grid;                     // a ref_sym of the grid
+  int  sweep_reads = 0;
+
+  task automatic sweep_status_check(int data, string what);
+    sweep_reads++;
+    if (data & ST_ARMED)
+      fail($sformatf("%s: STATUS %h with SWEEP_ARMED", what, data));
+    if (!(data & (ST_BUSY | ST_DONE)))
+      fail($sformatf("%s: STATUS %h, SWEEP_BUSY and SWEEP_DONE both low for a sweep that was not stopped",
+                     what, data));
+    if ((data & ST_BUSY) && (data & ST_DONE))
+      fail($sformatf("%s: STATUS %h, SWEEP_BUSY and SWEEP_DONE both high", what, data));
+  endtask
+
+  // back to back until SWEEP_DONE
+  task automatic sweep_read_to_done(string what);
+    int data;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(8'h02, data);
+      sweep_status_check(data, what);
+      polls++;
+      if (polls > 60) begin
+        fail($sformatf("%s: SWEEP_DONE never set", what));
+        return;
+      end
+    end while (!(data & ST_DONE));
+  endtask
+
+  // The model takes a write at its acknowledge, some cycles after the core. START is written just after a
+  // ref_sym of the 128-cycle grid, so that both have it before the next one, at which the sweep starts.
+  task automatic sweep_arm(int search_config, output int a);
+    int next;
+    reg_write(8'h02, 32'h3f);
+    reg_write(8'h07, search_config);
+    next = sweep_grid + 128 * ((now_cycle() - sweep_grid) / 128 + 1);
+    wait_cycle(next + 2);
+    reg_write(8'h08, 1);
+    a = next + 128;
+    if (now_cycle() + 8 > a)
+      fail($sformatf("bench: START written at cycle %0d, too close to the ref_sym at %0d", now_cycle(), a));
+  endtask
+
+  // Cycles from the rank engine taking a candidate to taking the next: three for each entry moved, and the
+  // decision, the last compare and the write. list holds magnitudes. Returns the position, 64 if dropped.
+  function automatic int insertion_cycles(ref longint list [64], inout int count, input longint acc,
+                                          output int cycles);
+    longint magnitude;
+    int position;
+    int moved;
+    bit full;
+    magnitude = (acc < 0) ? -acc : acc;
+    full = count == 64;
+
+    // append or drop
+    if (count == 0 || (!full && magnitude <= list[count - 1])) begin
+      cycles = 3;
+      position = count;
+    end else if (magnitude <= list[count - 1]) begin
+      cycles = 2;
+      return 64;
+    end else begin
+      position = 0;
+      while (list[position] >= magnitude)
+        position++;
+      moved = (full ? 63 : count) - position;
+      cycles = (position == 0) ? 3 * moved + 3 : 3 * moved + 5;
+    end
+
+    // entries moved down
+    for (int i = (full ? 63 : count); i > position; i--)
+      list[i] = list[i - 1];
+    list[position] = magnitude;
+    if (!full)
+      count++;
+    return position;
+  endfunction
+
+  task automatic test_sweep_end();
+    watchdog_ns = 1.0e6;
+    start_up();
+    sweep_end_cases();
+  endtask
+
+  task automatic sweep_end_cases();
+    int w;
+    int a;
+    int data;
+    int last_error;
+    int offset;
+    int first_done;
+    int kinds [int];
+    int repeats;
+    int count;
+    int cycles;
+    int delay;
+    int position;
+    int end_tick;
+    int middle;
+    longint list [64];
+    string what;
+
+    // reflections and noise
+    w = 40;
+    ref_amp = 200;
+    afe_offset = seg_off[nseg - 1];
+    afe_echo_on = 1'b1;
+    afe_rand_even = 40;
+    afe_rand_odd = 40;
+    refl_count = 4;
+    for (int j = 0; j < 4; j++)
+      refl_delay[j] = 4 * w + j;
+    refl_gain[0] = 4;
+    refl_gain[1] = -3;
+    refl_gain[2] = 2;
+    refl_gain[3] = -1;
+
+    // ref_sym grid
+    sweep_grid = now_cycle() + 20;
+    for (int k = 0; k < 800; k++)
+      schedule_symbol(sweep_grid + 128 * k);
+
+    // FIRST READ STEPPED OVER THE END
+    // The reflections weaken from delay 4w to 4w + 3, so each candidate is appended and every sweep ends at the
+    // same edge after its last error. The first read moves one edge later each pass, from the edge after the
+    // last error to two passes beyond the first that finds SWEEP_DONE.
+    offset = 1;
+    first_done = -1;
+    repeats = 0;
+    while (first_done < 0 ? offset < 60 : offset <= first_done + 2) begin
+      // sweep and first read
+      sweep_arm((10 << 28) | (w << 16) | w, a);
+      last_error = core_tick0[core_epoch] + a + 16 + 1023;
+      what = $sformatf("sweep end, first read %0d edges after the last error", offset);
+      reg_read_at(8'h02, last_error + offset, data);
+      sweep_status_check(data, what);
+      kinds[offset] = data & (ST_BUSY | ST_DONE);
+      if (!(data & ST_DONE))
+        sweep_read_to_done(what);
+      $display("%s: STATUS %h", what, data);
+
+      // candidates out of order: pass again
+      wait_checker();
+      count = 0;
+      for (int j = 0; j < 4; j++)
+        if (rk_delay[j] == 4 * w + j)
+          count++;
+      if (rk_n != 4 || count != 4) begin
+        repeats++;
+        $display("%s: candidates out of order, pass repeated", what);
+        if (repeats < 4)
+          continue;
+        fail("bench: sweep end: candidates out of order in four passes");
+        break;
+      end
+      if (offset == 1)
+        check_rank_list("sweep end");
+      if (kinds[offset] == ST_DONE && first_done < 0)
+        first_done = offset;
+      offset++;
+    end
+
+    // one crossing of the end
+    if (first_done < 2)
+      fail($sformatf("bench: sweep end: first read with SWEEP_DONE %0d edges after the last error, none busy before",
+                     first_done));
+    foreach (kinds[i])
+      if (i > first_done && kinds[i] != ST_DONE)
+        fail($sformatf("sweep end: first read %0d edges after the last error has STATUS bits %h, SWEEP_DONE from %0d",
+                       i, kinds[i], first_done));
+    $display("sweep end: %0d reads, SWEEP_DONE from the first read %0d edges after the last error", sweep_reads,
+             first_done);
+
+    // END IN THE MIDDLE OF A FULL LIST
+    // Seventeen windows of noise fill the list, and the candidates of the last go into it at random places.
+    // The edge that sets SWEEP_DONE follows from the passes above, which appended four candidates in 12
+    // cycles, and from the insertion cycles of these four. Reads run back to back from the last error, and
+    // one is placed at that edge.
+    afe_echo_on = 1'b0;
+    afe_rand_even = 400;
+    sweep_arm((10 << 28) | ((w + 16) << 16) | w, a);
+    last_error = core_tick0[core_epoch] + a + 16 + 17 * 1024 - 1;
+
+    // list before the last window
+    while (check_tick < last_error - 100)
+      @(negedge clk_core);
+    count = rk_n;
+    for (int i = 0; i < 64; i++)
+      list[i] = (rk_acc[i] < 0) ? -rk_acc[i] : rk_acc[i];
+    if (count != 64)
+      fail($sformatf("bench: full list: %0d entries before the last window", count));
+    while (check_tick <= last_error)
+      @(negedge clk_core);
+
+    // predicted end
+    end_tick = last_error + first_done - 1 - 12;
+    middle = 0;
+    for (int j = 0; j < 4; j++) begin
+      delay = 4 * (w + 16) + j;
+      position = insertion_cycles(list, count, cand_acc[delay], cycles);
+      end_tick += cycles;
+      if (position > 0 && position < 63)
+        middle++;
+      $display("full list: candidate %0d to entry %0d in %0d cycles", delay, position, cycles);
+    end
+    if (middle == 0)
+      fail("bench: full list: no candidate went into the middle");
+
+    // reads during the insertions
+    while (tick + 120 < end_tick) begin
+      reg_read(8'h02, data);
+      sweep_status_check(data, "full list, read during the insertions");
+      if (data & ST_DONE)
+        fail($sformatf("bench: full list: SWEEP_DONE set by tick %0d, before the predicted %0d", ack_tick, end_tick));
+    end
+
+    // read at the end
+    reg_read_at(8'h02, end_tick, data);
+    sweep_status_check(data, "full list, read at the edge that sets SWEEP_DONE");
+    if (data & ST_DONE)
+      fail($sformatf("bench: full list: SWEEP_DONE set before the predicted edge %0d", end_tick));
+    $display("full list: read at tick %0d, STATUS %h", end_tick, data);
+    sweep_read_to_done("full list");
+    check_rank_list("full list");
+  endtask
+
   // REGISTERS
   task automatic test_regs();
     int data;
