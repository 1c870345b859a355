diff --git a/design.json b/design.json
index 2ccce1e..26af5b3 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=latency",
       "+test=random +seed=7",
       "+test=resets +seed=3",
-      "+test=resets +seed=4 +period_ns=32",
+      "+test=resets +seed=4 +period_ns=32 +reset_sweep",
       "+test=errors",
       "+test=backpressure +seed=5",
       "+test=registers",
diff --git a/tb/txc_tb.sv b/tb/txc_tb.sv
index 40441d6..ed56882 100644
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -29,9 +29,17 @@ module txc_tb;
   end
 
   // the register clock starts at an odd phase against the core clock
+  real reg_stretch = 0.0;
+
   initial begin
     #3.3;
-    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
+    forever begin
+      #(reg_period / 2.0) reg_clk = ~reg_clk;
+      if (!reg_clk && reg_stretch > 0.0) begin
+        #(reg_stretch);
+        reg_stretch = 0.0;
+      end
+    end
   end
 
   // design
@@ -102,6 +110,8 @@ module txc_tb;
   // verdict
   int    errors = 0;
   string test_name = "workload";
+  string sweep_case = "";
+  string first_error = "";
 
   // the first errors tell the story, and a broken design would otherwise run into every time-out
   function automatic void fail(string text);
@@ -109,6 +119,12 @@ module txc_tb;
       return;
     end
     errors++;
+    if (sweep_case != "") begin
+      text = {sweep_case, ": ", text};
+    end
+    if (first_error == "") begin
+      first_error = text;
+    end
     $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, text);
     if (errors >= 25) begin
       $display("INFO stopped after %0d errors", errors);
@@ -132,7 +148,7 @@ module txc_tb;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("INFO %0d errors", errors);
+      $display("INFO %0d errors, the first: %s", errors, first_error);
       $display("BENCH FAIL");
     end
     $finish;
@@ -582,19 +598,31 @@ module txc_tb;
   longint      reg_reset_fall_cycle = -1000;
   longint      reg_reset_rise_cycle = -1000;
   bit          reg_checking = 0;
+  longint      reg_request_cycle = 0;
+  int          reg_cut_delay = -1;
+  int          reg_cut_width = 4;
+  bit          reg_keep_request = 0;
 
   always @(posedge reg_clk) begin
     reg_cycle <= reg_cycle + 1;
   end
 
   always @(negedge reg_clk) begin
+    // a register reset armed to cut the access in flight after reg_cut_delay rising edges
+    if (reg_cut_delay >= 0 && reg_state != REG_IDLE && reg_cycle >= reg_request_cycle + reg_cut_delay) begin
+      reg_reset_request = reg_cut_width;
+      reg_cut_delay = -1;
+    end
+
     if (reg_reset_request > 0) begin
       if (reg_rst_n) begin
         reg_reset_fall_cycle = reg_cycle;
       end
       reg_rst_n = 0;
       reg_reset_request--;
-      reg_req = 0;
+      if (!reg_keep_request) begin
+        reg_req = 0;
+      end
       if (reg_state != REG_IDLE) begin
         reg_state = REG_IDLE;
         reg_command_aborted = 1;
@@ -623,6 +651,7 @@ module txc_tb;
             reg_addr = reg_command_addr;
             reg_wdata = reg_command_write ? reg_command_wdata : 32'(random_below(65536));
             reg_req = 1;
+            reg_request_cycle = reg_cycle;
             reg_wait = 0;
             reg_state = REG_WAIT_ACK;
           end
@@ -1298,6 +1327,417 @@ module txc_tb;
     check_counters();
   endtask
 
+  // register and core resets at every ratio of the two clocks
+  localparam bit [11:0] SWEEP_COUNTER = 12'h144;
+  localparam int SWEEP_WATCHDOG_US = 8000;
+
+  bit [31:0] sweep_timer;
+  bit [31:0] sweep_count;
+  int        sweep_serial = 0;
+  int        sweep_length = 0;
+  int        sweep_cases = 0;
+
+  // the core process serves the request on a falling edge of clk, so wait for rst_n itself
+  task automatic core_reset_pulse(int cycles);
+    core_reset_request = cycles;
+    wait (!rst_n);
+    wait (rst_n);
+  endtask
+
+  // the accesses that follow a reset: ID, a slice counter (slice 2, issues accepted) and both thresholds
+  task automatic sweep_reads(bit [31:0] timer_new, bit timer_either, bit thresholds);
+    bit [31:0] data;
+    bit        performed;
+
+    reg_access(0, ADDR_ID, 0, data, performed);
+    if (!performed || data !== ID_VALUE) begin
+      fail($sformatf("the ID read that follows gives %h", data));
+    end
+    reg_access(0, SWEEP_COUNTER, 0, data, performed);
+    if (!performed || data !== model.counters[2][1]) begin
+      fail($sformatf("the counter read that follows gives %h, expected %h", data, model.counters[2][1]));
+    end
+    sweep_cases++;
+    if (!thresholds) begin
+      return;
+    end
+    reg_access(0, ADDR_COAL_TIMER, 0, data, performed);
+    if (timer_either && data === timer_new) begin
+      sweep_timer = timer_new;
+    end
+    if (!performed || data !== sweep_timer) begin
+      fail(timer_either ? $sformatf("the cut write left COAL_TIMER at %h, neither %h nor %h", data, sweep_timer, timer_new)
+                        : $sformatf("COAL_TIMER reads %h, expected %h", data, sweep_timer));
+    end
+    reg_access(0, ADDR_COAL_COUNT, 0, data, performed);
+    if (!performed || data !== sweep_count) begin
+      fail($sformatf("COAL_COUNT reads %h, expected %h", data, sweep_count));
+    end
+  endtask
+
+  task automatic sweep_period(real period);
+    descriptor_t issued [$];
+
+    sweep_case = "";
+    core_period = period;
+    reg_timeout = int'($ceil(2.0 * (CLEAR_CYCLES + 200) * period / reg_period));
+    if (reg_timeout < REG_TIMEOUT_CYCLES) begin
+      reg_timeout = REG_TIMEOUT_CYCLES;
+    end
+    core_reset_pulse(8);
+    wait_ports_ready(CLEAR_CYCLES + 200);
+    issue_slots(0, queue_of(3'd2, 7'd5), 3, 0, issued);
+    reg_write_register(ADDR_COAL_COUNT, 5);
+    sweep_count = 5;
+    sweep_timer = 256;
+    sweep_case = $sformatf("core period %0.3f ns, before the sweep", core_period);
+    sweep_reads(0, 0, 1);
+  endtask
+
+  // moves reg_clk so that its rising edges come phase ns after those of clk, modulo the register period
+  task automatic set_reg_phase(real phase);
+    realtime core_edge;
+    real     offset;
+
+    @(posedge clk);
+    core_edge = $realtime;
+    @(posedge reg_clk);
+    offset = $realtime - core_edge;
+    offset -= reg_period * $floor(offset / reg_period);
+    reg_stretch = phase - offset;
+    if (reg_stretch < 0.0) begin
+      reg_stretch += reg_period;
+    end
+    @(posedge reg_clk);
+  endtask
+
+  // a register reset cuts a read or a write after each number of rising edges that see reg_req high
+  task automatic sweep_register_cuts(bit write, int width);
+    bit [11:0] addr = write ? ADDR_COAL_TIMER : SWEEP_COUNTER;
+    string     access = "counter read";
+    bit [31:0] wdata;
+    bit [31:0] data;
+    bit        performed;
+    bit        acked;
+    int        cases = 0;
+    int        errors_before = errors;
+
+    if (write) begin
+      access = "COAL_TIMER write";
+    end
+
+    for (int delay = 1; delay < 1000; delay++) begin
+      sweep_serial++;
+      wdata = 32'h1000 + 32'(sweep_serial);
+      sweep_case = $sformatf("core period %0.3f ns, %s cut by reg_rst_n low %0d cycles after %0d reg_clk edges with reg_req high",
+                             core_period, access, width, delay);
+      reg_cut_width = width;
+      reg_cut_delay = delay;
+      reg_access(write, addr, wdata, data, performed);
+
+      // the handshake ended before the cut
+      if (reg_cut_delay >= 0) begin
+        reg_cut_delay = -1;
+        if (!performed || (!write && data !== model.counters[2][1])) begin
+          fail($sformatf("the access after the sweep gives %h", data));
+        end
+        if (write) begin
+          sweep_timer = wdata;
+        end
+        break;
+      end
+
+      cases++;
+      acked = reg_command_ack_cycle >= reg_request_cycle;
+      if (acked && !write && reg_command_rdata !== model.counters[2][1]) begin
+        fail($sformatf("reg_ack rose before the cut with %h, expected %h", reg_command_rdata, model.counters[2][1]));
+      end
+      if (acked && write) begin
+        sweep_timer = wdata;
+      end
+      sweep_reads(wdata, write && !acked, write);
+    end
+    if (cases == 0) begin
+      fail("no access was cut");
+    end
+    if (!write && width == 4) begin
+      sweep_length = cases;
+    end
+    sweep_case = "";
+    note($sformatf("core period %0.3f ns: reg_rst_n low %0d cycles cut %ss after 1 to %0d reg_clk edges, %0d errors",
+                   core_period, width, access, cases, errors - errors_before));
+  endtask
+
+  // a write raised during a register reset and withdrawn withdraw edges after its end is never performed
+  task automatic sweep_waiting_write(int width, int delay, int withdraw);
+    bit [31:0] wdata;
+    bit [31:0] data;
+    bit        performed;
+
+    sweep_serial++;
+    wdata = 32'h2000 + 32'(sweep_serial);
+    sweep_case = $sformatf("core period %0.3f ns, reg_rst_n low %0d cycles %s, a COAL_TIMER write raised in it and withdrawn %0d reg_clk edges after it",
+                           core_period, width, delay > 0 ? $sformatf("cutting a counter read after %0d reg_clk edges", delay) : "with no access",
+                           withdraw);
+    if (delay > 0) begin
+      reg_cut_width = width;
+      reg_cut_delay = delay;
+      reg_access(0, SWEEP_COUNTER, 0, data, performed);
+      if (reg_cut_delay >= 0) begin
+        reg_cut_delay = -1;
+        fail("the counter read ended before the cut");
+      end
+    end else begin
+      // On a slow core clock the core's acknowledge of the last read is still falling, and the front end
+      // waits for it anyway, so let the handshake end before the reset.
+      wait_cycles(4);
+      wait_reg_cycles(4);
+      reg_reset_request = width;
+    end
+
+    // two edges in, so that the front end's reset synchronizer has seen the reset
+    wait (!reg_rst_n);
+    repeat (2) @(negedge reg_clk);
+    reg_keep_request = 1;
+    reg_write = 1;
+    reg_addr = ADDR_COAL_TIMER;
+    reg_wdata = wdata;
+    reg_req = 1;
+    @(posedge reg_rst_n);
+    repeat (withdraw) @(negedge reg_clk);
+    reg_req = 0;
+    reg_keep_request = 0;
+    sweep_reads(0, 0, 1);
+  endtask
+
+  // a core reset of the shortest allowed length after each number of edges of the slower clock that see reg_req high
+  task automatic sweep_core_cuts(real phase, bit write);
+    bit [11:0] addr = write ? ADDR_COAL_TIMER : ADDR_ID;
+    string     access = "ID read";
+    string     step = "reg_clk";
+    bit [31:0] wdata;
+    bit [31:0] data;
+    bit        performed;
+    bit        ended;
+    realtime   acked;
+    int        cases = 0;
+    int        errors_before = errors;
+
+    if (write) begin
+      access = "COAL_TIMER write";
+    end
+    if (core_period > reg_period) begin
+      step = "clk";
+    end
+
+    set_reg_phase(phase);
+    for (int position = 0; position < 400; position++) begin
+      sweep_serial++;
+      wdata = 32'h3000 + 32'(sweep_serial);
+      sweep_case = $sformatf("core period %0.3f ns, reg_clk phase %0.1f ns, %s cut by rst_n low 4 cycles after %0d %s edges with reg_req high",
+                             core_period, phase, access, position, step);
+      fork
+        reg_access(write, addr, wdata, data, performed);
+        begin
+          wait (reg_state != REG_IDLE);
+          if (core_period > reg_period) begin
+            repeat (position) @(negedge clk);
+          end else begin
+            repeat (position) @(negedge reg_clk);
+          end
+          ended = reg_command_done;
+          core_reset_pulse(4);
+        end
+      join
+      acked = reg_command_ack_time;
+      wait_ports_ready(CLEAR_CYCLES + 200);
+      cases++;
+      sweep_count = 32;
+      if (!performed) begin
+        fail("the access was not completed");
+      end else if (!write && data !== ID_VALUE) begin
+        fail($sformatf("the cut ID read gives %h", data));
+      end
+
+      // a write acknowledged after the memory clear was performed after the core reset
+      sweep_timer = 256;
+      if (write && acked > reset_rise_time + CLEAR_CYCLES * core_period) begin
+        sweep_timer = wdata;
+      end
+      sweep_reads(0, 0, write);
+      if (ended) begin
+        break;
+      end
+    end
+    sweep_case = "";
+    note($sformatf("core period %0.3f ns, reg_clk phase %0.1f ns: rst_n low 4 cycles cut %ss at %0d places, %0d errors",
+                   core_period, phase, access, cases, errors - errors_before));
+  endtask
+
+  // both resets cut a counter read, the second falling offset register cycles after the first
+  task automatic sweep_overlap(int delay, int offset, bit core_first);
+    bit [31:0] counter_before = model.counters[2][1];
+    string     order = "reg_rst_n low 4 cycles, then rst_n low 4 cycles";
+    bit [31:0] data;
+    bit        performed;
+
+    if (core_first) begin
+      order = "rst_n low 4 cycles, then reg_rst_n low 4 cycles";
+    end
+    sweep_case = $sformatf("core period %0.3f ns, counter read cut after %0d reg_clk edges by %s %0d reg_clk cycles later",
+                           core_period, delay, order, offset);
+    fork
+      reg_access(0, SWEEP_COUNTER, 0, data, performed);
+      begin
+        wait (reg_state != REG_IDLE);
+        repeat (delay) @(negedge reg_clk);
+        if (core_first) begin
+          core_reset_request = 4;
+          wait (!rst_n);
+          repeat (offset) @(negedge reg_clk);
+          reg_reset_request = 4;
+        end else begin
+          reg_reset_request = 4;
+          wait (!reg_rst_n);
+          repeat (offset) @(negedge reg_clk);
+          core_reset_pulse(4);
+        end
+      end
+    join
+    if (reg_command_ack_cycle >= reg_request_cycle && reg_command_rdata !== counter_before && reg_command_rdata !== 0) begin
+      fail($sformatf("reg_ack rose for the cut read with %h, expected %h or 0", reg_command_rdata, counter_before));
+    end
+    sweep_count = 32;
+    sweep_timer = 256;
+    sweep_reads(0, 0, 0);
+  endtask
+
+  // a reset of either kind while the core clears its memories, with an ID read waiting for reg_ack
+  task automatic sweep_during_clear(int at, bit core_again);
+    bit [31:0] data;
+    bit        performed;
+    string     second = "reg_rst_n low 4 cycles";
+
+    if (core_again) begin
+      second = "rst_n low 4 cycles again";
+    end
+    sweep_case = $sformatf("core period %0.3f ns, %s %0d clk cycles after rst_n rose, an ID read waiting", core_period, second, at);
+    core_reset_pulse(4);
+    fork
+      reg_access(0, ADDR_ID, 0, data, performed);
+      begin
+        wait_cycles(at);
+        if (core_again) begin
+          core_reset_pulse(4);
+        end else begin
+          reg_reset_request = 4;
+        end
+      end
+    join
+    sweep_count = 32;
+    sweep_timer = 256;
+    if (core_again && (!performed || data !== ID_VALUE)) begin
+      fail($sformatf("the waiting ID read gives %h", data));
+    end else if (core_again && reg_command_ack_time < reset_rise_time + CLEAR_CYCLES * core_period) begin
+      fail("reg_ack rose before the second memory clear can have finished");
+    end else if (!core_again && performed) begin
+      fail("reg_ack rose during the memory clear");
+    end
+    sweep_reads(0, 0, 0);
+  endtask
+
+  // Every edge of every access is cut at the four periods. By default the longer register reset cuts reads
+  // alone, and the core reset sweeps four reg_clk phases (two at 1.176 ns, where the phase drifts) with reads
+  // and writes taking turns; +sweep_dense cuts both with both widths and sweeps eight phases for each.
+  task automatic test_reset_sweep();
+    real periods [$] = '{1.176, 8.0, 32.0, 80.0};
+    real only;
+    bit  dense = $test$plusargs("sweep_dense");
+    real phase_step;
+    int  phases;
+    int  delays [3];
+    int  offsets [3] = '{0, 1, 3};
+    int  clear_points [3] = '{8, 64, 112};
+    int  cases;
+    int  errors_before;
+
+    if ($value$plusargs("sweep_period_ns=%f", only)) begin
+      periods = '{only};
+    end
+    watchdog_end = $realtime + SWEEP_WATCHDOG_US * 1000.0;
+    if (!checking) begin
+      start_up();
+    end
+    reg_hold_cycles = 2;
+    foreach (periods[i]) begin
+      sweep_period(periods[i]);
+
+      // register reset at each cycle of an access
+      sweep_register_cuts(0, 4);
+      sweep_register_cuts(1, 4);
+      sweep_register_cuts(0, 12);
+      if (dense) begin
+        sweep_register_cuts(1, 12);
+      end
+
+      // a write waiting on reg_req through a register reset
+      cases = 0;
+      errors_before = errors;
+      for (int width = 4; width <= 12; width += 8) begin
+        for (int delay = 0; delay <= 3; delay += 3) begin
+          for (int withdraw = 0; withdraw <= 3; withdraw += 3) begin
+            sweep_waiting_write(width, delay, withdraw);
+            cases++;
+          end
+        end
+      end
+      sweep_case = "";
+      note($sformatf("core period %0.3f ns: %0d writes waiting through a register reset, %0d errors", core_period, cases,
+                     errors - errors_before));
+
+      // a core reset at each cycle of an access, at several phases of reg_clk
+      phase_step = dense ? 1.0 : core_period < reg_period ? 4.0 : 2.0;
+      phases = int'(reg_period / phase_step);
+      for (int step = 0; step < phases; step++) begin
+        if (dense || step % 2 == 0) begin
+          sweep_core_cuts(step * phase_step, 0);
+        end
+        if (dense || step % 2 == 1) begin
+          sweep_core_cuts(step * phase_step, 1);
+        end
+      end
+
+      // both resets, in either order
+      cases = 0;
+      errors_before = errors;
+      delays = '{1, sweep_length / 3, 2 * sweep_length / 3};
+      foreach (delays[d]) begin
+        foreach (offsets[o]) begin
+          if (dense || offsets[o] != 1) begin
+            sweep_overlap(delays[d], offsets[o], 0);
+            sweep_overlap(delays[d], offsets[o], 1);
+            cases += 2;
+          end
+        end
+      end
+      sweep_case = "";
+      note($sformatf("core period %0.3f ns: %0d cuts by both resets overlapping, %0d errors", core_period, cases,
+                     errors - errors_before));
+
+      // resets while the core clears its memories
+      errors_before = errors;
+      foreach (clear_points[c]) begin
+        sweep_during_clear(clear_points[c], 0);
+        sweep_during_clear(clear_points[c], 1);
+      end
+      sweep_case = "";
+      note($sformatf("core period %0.3f ns: %0d resets during the memory clear, %0d errors", core_period, 2 * $size(clear_points),
+                     errors - errors_before));
+    end
+    sweep_case = "";
+    note($sformatf("reset sweep: %0d cases over %0d core periods, %0d errors", sweep_cases, periods.size(), errors));
+  endtask
+
   // records that must be dropped and counted
   task automatic test_errors();
     int       a = queue_of(2, 5);
@@ -2564,6 +3004,8 @@ module txc_tb;
   endtask
 
   // a run on a slowed core clock gets its limit in proportion
+  realtime watchdog_end = 0;
+
   task automatic watchdog(int limit_us);
     real period = SPECIFIED_CORE_PERIOD;
 
@@ -2573,7 +3015,12 @@ module txc_tb;
     end
     void'($value$plusargs("watchdog_us=%d", limit_us));
     #(limit_us * 1000.0);
-    fail($sformatf("watchdog: %0d us of simulated time passed", limit_us));
+
+    // the reset sweep moves the limit on when it starts
+    while ($realtime < watchdog_end) begin
+      #(watchdog_end - $realtime);
+    end
+    fail($sformatf("watchdog: %0d us of simulated time passed", int'($realtime / 1000.0)));
     finish_bench();
   endtask
 
@@ -2602,6 +3049,7 @@ module txc_tb;
       "latency": test_latency();
       "random": test_random();
       "resets": test_resets();
+      "reset_sweep": test_reset_sweep();
       "errors": test_errors();
       "backpressure": test_backpressure();
       "registers": test_registers();
@@ -2609,6 +3057,9 @@ module txc_tb;
       "review": test_review();
       default: fail({"no test named ", test_name});
     endcase
+    if ($test$plusargs("reset_sweep")) begin
+      test_reset_sweep();
+    end
     finish_bench();
   end
 
