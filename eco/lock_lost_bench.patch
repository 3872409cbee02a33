--- a/tb/kinsale_tsu_tb.sv
+++ b/tb/kinsale_tsu_tb.sv
@@ -773,6 +773,13 @@
     end
   endtask
 
+  // Write of STATUS, then a read of the whole register
+  task automatic write_status(input bit [31:0] data, input bit [31:0] others, input string what);
+    reg_write_word(ADDR_STATUS, data);
+    model.status_write(data);
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(others), $sformatf("%s, %h written", what, data));
+  endtask
+
   // ==========================================================================
   // Bring-up, resets and counters
   // ==========================================================================
@@ -799,7 +806,7 @@
     return t;
   endfunction
 
-  task automatic enable_core(tsu_task first = null);
+  task automatic enable_core(tsu_task first = null, bit [31:0] clear_word = 32'h100);
     longint acknowledged;
     decl_ready_seen = 0;
     reg_write_word(ADDR_CONTROL, 32'd1);
@@ -809,7 +816,7 @@
     closed_check   = 0;
     reset_window   = 0;
     reg_expect(ADDR_DECLARED, 32'hFFFF_FFFF, 32'h0, "TASKS_DECLARED while the event file is cleared");
-    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "CORE_RUNNING while the event file is cleared");
+    reg_expect(ADDR_STATUS, 32'h203, model.status(32'h1), "CORE_RUNNING while the event file is cleared");
     while (!decl_ready_seen) begin
       @(negedge clk);
       if (cycle > acknowledged + 600) begin
@@ -828,8 +835,7 @@
                        first.declared_at, decl_ready_first));
     end
     wait_status(32'h3, 32'h3, 40, "LOCK and CORE_RUNNING after ENABLE");
-    reg_write_word(ADDR_STATUS, 32'h100);
-    reg_expect(ADDR_STATUS, 32'h103, 32'h003, "CORE_RESET_SEEN cleared while running");
+    write_status(clear_word, clear_word[8] ? 32'h003 : 32'h103, "STATUS cleared while running");
   endtask
 
   // The core registers return to 0 at every core reset, as the counts here do
@@ -857,6 +863,7 @@
     // whatever the simulator's start state
     #1;
     rst_n        = 1'b0;
+    model.reference_reset();
     ref_cycles(8);
     links_on = 1;
 
@@ -874,7 +881,7 @@
     join
     if (data !== ID_VALUE)
       fail($sformatf("ID reads %h in the first access after reset", data));
-    reg_expect(ADDR_STATUS, 32'h102, 32'h100, "CORE_RESET_SEEN and CORE_RUNNING after rst_n");
+    reg_expect(ADDR_STATUS, 32'h302, model.status(32'h100), "CORE_RESET_SEEN, CORE_RUNNING and LOCK_LOST after rst_n");
   endtask
 
   task automatic bring_up();
@@ -887,16 +894,29 @@
     enable_core(first);
   endtask
 
-  // Drop lock at a random phase, relock, drain the clusters and start again
-  task automatic lock_loss(int hold_ns);
+  // Drop lock at a random phase, relock, drain the clusters and start again.
+  // A timed loss falls within 1 ns after a rising clk_ref edge.
+  task automatic lock_loss(int hold_ns, bit [31:0] clear_word = 32'h100, bit timed = 1'b0);
     longint dropped;
-    #(between(0, 999) * 1ps);
+    if (timed)
+      @(posedge clk_ref);
+    #(between(timed ? 100 : 0, 999) * 1ps);
     reset_window = 1;
     cluster_pll_ctrl::drop_lock = 1'b1;
     dropped = cycle;
-    cycles(PORT_CLEAR);
-    closed_check         = 1;
-    provide_closed_check = 1;
+    model.lock_loss(1'b1);
+    fork
+      begin
+        cycles(PORT_CLEAR);
+        closed_check         = 1;
+        provide_closed_check = 1;
+      end
+      if (timed) begin
+        repeat (3)
+          @(posedge clk_ref);
+        reg_expect(ADDR_STATUS, 32'h200, 32'h200, "LOCK_LOST at the fourth clk_ref edge after a loss of lock");
+      end
+    join
     #(hold_ns * 1ns);
     if (last_open > dropped + 3)
       fail($sformatf("link ports still open %0d edges after LOCK fell", last_open - dropped + 1));
@@ -906,8 +926,150 @@
     provide_closed_check = 0;
     wait_status(32'h1, 32'h1, 40, "LOCK after relock");
     reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss of lock");
-    reg_expect(ADDR_STATUS, 32'h102, 32'h100, "CORE_RESET_SEEN and CORE_RUNNING after a loss of lock");
-    restart();
+    model.enable_low();
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss of lock");
+    restart(clear_word);
+  endtask
+
+  // Lock pulled low for less than a clk_ref period, either between two
+  // rising clk_ref edges or across one of them. glitch_edge is the rising
+  // edge before the pulse or the one inside it.
+  realtime glitch_edge = 0.0;
+
+  task automatic lock_glitch(input bit across_edge, output longint dropped);
+    if (across_edge) begin
+      @(negedge clk_ref);
+      #(between(0, 3000) * 1ps);
+    end else begin
+      @(posedge clk_ref);
+      glitch_edge = $realtime;
+      #(between(1000, 3000) * 1ps);
+    end
+    cluster_pll_ctrl::lock_glitch = 1'b1;
+    dropped = cycle;
+    if (across_edge) begin
+      @(posedge clk_ref);
+      glitch_edge = $realtime;
+    end
+    #(between(2000, 4000) * 1ps);
+    cluster_pll_ctrl::lock_glitch = 1'b0;
+  endtask
+
+  // Last rise of prov_ready from all 0. The drain opens a few clk_core
+  // cycles after ENABLE falls in the core domain, and so marks the clk_ref
+  // edge at which ENABLE fell.
+  realtime     drain_opened      = 0.0;
+  logic [7:0]  prov_ready_before = 8'd0;
+
+  always @(prov_ready) begin
+    if (prov_ready_before === 8'd0 && prov_ready !== 8'd0)
+      drain_opened = $realtime;
+    prov_ready_before = prov_ready;
+  end
+
+  function automatic int edges_to_drain(realtime start, string what);
+    realtime after;
+    int      edges;
+    after = drain_opened - start;
+    edges = after > 0.0 ? int'($floor(after / period_ns)) : -1;
+    if (edges < 0 || after - edges * period_ns < 2.0 || after - edges * period_ns > period_ns - 1.0) begin
+      fail($sformatf("%s: prov_ready rose %.3f ns after the clk_ref edge at %.3f ns, no edge of the ENABLE fall can be told",
+                     what, after, start));
+      return -1;
+    end
+    return edges;
+  endfunction
+
+  // Loss of lock that LOCK in STATUS never shows. ENABLE stays 1, and the
+  // core is held with lock lost until ENABLE is written 0.
+  task automatic short_loss();
+    longint    dropped;
+    bit [31:0] data;
+    reset_window = 1;
+    lock_glitch(1'b0, dropped);
+    model.lock_loss(1'b1);
+    cycles(PORT_CLEAR);
+    closed_check         = 1;
+    provide_closed_check = 1;
+    if (last_open > dropped + 3)
+      fail($sformatf("link ports still open %0d edges after a short loss of lock", last_open - dropped + 1));
+    for (int i = 0; i < 8; i++) begin
+      reg_read(ADDR_STATUS, data);
+      if (data[0] !== 1'b1)
+        fail($sformatf("STATUS %h shows a loss of lock between two clk_ref edges", data));
+    end
+    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "ENABLE after a loss too short for LOCK");
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss too short for LOCK");
+
+    // The set wins over every clear while the core is held
+    write_status(32'h200, 32'h101, "STATUS while a short loss holds the core");
+    write_status(32'h300, 32'h101, "STATUS while a short loss holds the core");
+    write_status(32'h0, 32'h101, "STATUS while a short loss holds the core");
+    ref_cycles(between(20, 60));
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS while a short loss holds the core");
+  endtask
+
+  // ENABLE written 0 ends the hold of a short loss. write_delay is the
+  // number of clk_ref edges from the first edge that sees a write request to
+  // the edge at which the write takes effect.
+  int write_delay = -1;
+
+  task automatic short_loss_release();
+    realtime request_edge;
+    provide_closed_check = 0;
+    drain_opened = 0.0;
+    @(posedge clk_ref);
+    request_edge = $realtime + period_ns;
+    reg_write_word(ADDR_CONTROL, 32'h0);
+    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE written 0 after a short loss");
+    write_delay = edges_to_drain(request_edge, "ENABLE written 0 after a short loss");
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after ENABLE was written 0 in a short loss");
+    model.enable_low();
+    write_status(32'h200, 32'h101, "STATUS after the hold of a short loss ended");
+  endtask
+
+  // A clear on the last clk_ref edge at which the synchronized core flag is
+  // 1 leaves LOCK_LOST set, and a clear one edge later clears it. After a
+  // loss across a clk_ref edge the hardware clears ENABLE, the flag falls
+  // within that clk_ref period and its synchronizer passes it two edges on.
+  // The first loss finds the edge, the next two place a clear on either side.
+  task automatic lock_lost_boundary();
+    longint dropped;
+    int     enable_edge;
+    int     measured;
+    int     target;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      reset_window = 1;
+      drain_opened = 0.0;
+      lock_glitch(1'b1, dropped);
+      model.lock_loss(1'b1);
+      if (attempt > 0) begin
+        target = enable_edge + 1 + attempt;
+        repeat (target - write_delay - 1)
+          @(posedge clk_ref);
+        reg_write_word(ADDR_STATUS, 32'h200);
+        if (attempt == 2)
+          model.enable_low();
+        model.status_write(32'h200);
+      end
+      ref_cycles(4);
+      closed_check = 1;
+      measured = edges_to_drain(glitch_edge, "loss of lock across a clk_ref edge");
+      if (attempt == 0) begin
+        enable_edge = measured;
+        $display("NOTE a write takes effect %0d clk_ref edges after its request is first seen, the hardware clears ENABLE %0d edges after a loss across an edge",
+                 write_delay, enable_edge);
+      end else if (measured != enable_edge)
+        fail($sformatf("ENABLE fell %0d clk_ref edges after a loss across an edge, %0d the first time",
+                       measured, enable_edge));
+      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss across a clk_ref edge");
+      model.enable_low();
+      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101),
+                 attempt == 0 ? "STATUS after a loss across a clk_ref edge"
+                              : $sformatf("STATUS after a clear %0d clk_ref edges after the fall of ENABLE", attempt + 1));
+      write_status(32'h200, 32'h101, "STATUS after a loss across a clk_ref edge");
+      restart();
+    end
   endtask
 
   task automatic enable_clear();
@@ -920,17 +1082,19 @@
       fail($sformatf("decl_ready or dispN_valid still high %0d edges after the acknowledge of ENABLE = 0",
                      last_link_open - acknowledged + 1));
     closed_check = 1;
-    wait_status(32'h103, 32'h101, 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was cleared");
+    wait_status(32'h303, model.status(32'h101), 40, "CORE_RESET_SEEN and no CORE_RUNNING after ENABLE was cleared");
+    model.enable_low();
     restart();
   endtask
 
-  task automatic reset_pin();
+  task automatic reset_pin(bit status_first = 1'b0);
     bit [31:0] data;
     longint    asserted;
     #(between(0, 9999) * 1ps);
     reset_window   = 1;
     x_check_on     = 0;
     rst_n          = 1'b0;
+    model.reference_reset();
     asserted       = cycle;
     cycles(3);
     if (last_open > asserted + 1)
@@ -939,7 +1103,7 @@
     provide_closed_check = 1;
     ref_cycles(between(2, 6));
     fork
-      reg_read(ADDR_ID, data);
+      reg_read(status_first ? ADDR_STATUS : ADDR_ID, data);
       begin
         #(between(1, 9999) * 1ps);
         rst_n = 1'b1;
@@ -948,9 +1112,11 @@
         x_check_on = 1;
       end
     join
-    if (data !== ID_VALUE)
+    if (status_first && (data & 32'h202) !== 32'h0)
+      fail($sformatf("STATUS reads %h in the first access after rst_n, CORE_RUNNING and LOCK_LOST 0 expected", data));
+    if (!status_first && data !== ID_VALUE)
       fail($sformatf("ID reads %h in the first access after rst_n", data));
-    reg_expect(ADDR_STATUS, 32'h102, 32'h100, "CORE_RESET_SEEN and CORE_RUNNING after rst_n");
+    reg_expect(ADDR_STATUS, 32'h302, model.status(32'h100), "CORE_RESET_SEEN, CORE_RUNNING and LOCK_LOST after rst_n");
     reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after rst_n");
     reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV after rst_n");
     program_ranges();
@@ -959,7 +1125,7 @@
   endtask
 
   // Clusters drain while the core is held, then the next epoch starts
-  task automatic restart();
+  task automatic restart(bit [31:0] clear_word = 32'h100);
     tsu_task first;
     wait_clusters_idle();
     @(posedge clk);
@@ -974,7 +1140,7 @@
       declare_queue.push_front(first.id);
     end else
       first = model.tasks[declare_current];
-    enable_core(first);
+    enable_core(first, clear_word);
   endtask
 
   task automatic finish_run();
@@ -2063,10 +2229,11 @@
   endtask
 
   task automatic run_resets();
-    tsu_task old_task [$];
-    tsu_task fresh [$];
-    tsu_task c;
-    tsu_task t;
+    tsu_task   old_task [$];
+    tsu_task   fresh [$];
+    tsu_task   c;
+    tsu_task   t;
+    bit [31:0] clear_word [3] = '{32'h100, 32'h300, 32'h200};
 
     for (int e = 0; e < 48; e++)
       plain_pool.push_back(11 * e);
@@ -2082,12 +2249,19 @@
     latency_max     = 40;
     bring_up();
 
-    // Loss of lock at random phases, in the middle of traffic on every link
+    // Loss of lock at random phases, in the middle of traffic on every link.
+    // Each restart clears CORE_RESET_SEEN, LOCK_LOST or both.
     for (int round = 0; round < 3; round++) begin
       heavy_traffic();
-      lock_loss(between(20, 200));
+      lock_loss(between(20, 200), clear_word[round]);
       traffic_on = 0;
       drain();
+      if (round == 0) begin
+        write_status(32'h0, 32'h003, "STATUS after a loss of lock");
+        write_status(32'h200, 32'h003, "STATUS after a loss of lock");
+      end
+      if (round == 2)
+        write_status(32'h100, 32'h003, "STATUS after a loss of lock");
     end
 
     // Old tasks still running through a loss of lock, then the same events again
@@ -2102,7 +2276,8 @@
     end
     foreach (old_task[i])
       wait_dispatched(old_task[i]);
-    lock_loss(100);
+    lock_loss(100, 32'h100, 1'b1);
+    write_status(32'h200, 32'h003, "STATUS after a timed loss of lock");
     foreach (old_task[i])
       if (old_task[i].provided_at[0] < 0)
         fail($sformatf("provide of a task from before the loss of lock was not taken while the core was held"));
@@ -2121,6 +2296,34 @@
       release_task(fresh[i]);
     drain();
 
+    // Loss of lock between two clk_ref edges, in the middle of traffic
+    heavy_traffic();
+    short_loss();
+    short_loss_release();
+    restart();
+    traffic_on = 0;
+    drain();
+
+    // Loss of lock across one clk_ref edge: the hardware clears ENABLE
+    heavy_traffic();
+    begin
+      longint dropped;
+      reset_window = 1;
+      lock_glitch(1'b1, dropped);
+      model.lock_loss(1'b1);
+      cycles(PORT_CLEAR);
+      closed_check = 1;
+      if (last_open > dropped + 3)
+        fail($sformatf("link ports still open %0d edges after a loss across a clk_ref edge", last_open - dropped + 1));
+      ref_cycles(8);
+      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE after a loss across a clk_ref edge");
+      model.enable_low();
+      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss across a clk_ref edge");
+      restart(32'h300);
+    end
+    traffic_on = 0;
+    drain();
+
     // ENABLE cleared in the middle of traffic
     heavy_traffic();
     enable_clear();
@@ -2133,6 +2336,11 @@
     heavy_traffic();
     traffic_on = 0;
     drain();
+
+    // rst_n while a short loss holds the core, STATUS read as it ends
+    heavy_traffic();
+    short_loss();
+    reset_pin(1'b1);
     heavy_traffic();
     finish_run();
   endtask
@@ -2182,7 +2390,7 @@
     // Reset values
     reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
     reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd10, "PLL_DIV after reset");
-    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "CORE_RUNNING after reset");
+    reg_expect(ADDR_STATUS, 32'h202, 32'h0, "CORE_RUNNING and LOCK_LOST after reset");
 
     // Read-only and unmapped addresses
     reg_write_word(ADDR_ID, 32'h0);
@@ -2233,14 +2441,14 @@
     reg_expect(ADDR_PLL_DIV, 32'hFF, 32'd5, "PLL_DIV written");
     for (int i = 0; i < 10; i++) begin
       ref_cycles(8);
-      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "LOCK with divider 5");
+      reg_expect(ADDR_STATUS, 32'h203, 32'h0, "LOCK and LOCK_LOST with divider 5");
     end
     reg_write_word(ADDR_CONTROL, 32'd1);
     reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "ENABLE written without lock");
     for (int bit_number = 4; bit_number < 8; bit_number++) begin
       reg_write_word(ADDR_PLL_DIV, 32'd10 | (32'd1 << bit_number));
       ref_cycles(36);
-      reg_expect(ADDR_STATUS, 32'h3, 32'h0, $sformatf("LOCK with divider %0d", 10 | (1 << bit_number)));
+      reg_expect(ADDR_STATUS, 32'h203, 32'h0, $sformatf("LOCK and LOCK_LOST with divider %0d", 10 | (1 << bit_number)));
     end
     foreach (lockable[i]) begin
       reg_write_word(ADDR_PLL_DIV, 32'(lockable[i]));
@@ -2249,6 +2457,25 @@
       check_ratio(lockable[i]);
     end
 
+    // Losses of lock with ENABLE 0 leave LOCK_LOST clear
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after divider writes");
+    begin
+      longint dropped;
+      lock_glitch(1'b0, dropped);
+      model.lock_loss(1'b0);
+      lock_glitch(1'b1, dropped);
+      model.lock_loss(1'b0);
+      ref_cycles(8);
+      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after short losses of lock with ENABLE 0");
+      cluster_pll_ctrl::drop_lock = 1'b1;
+      model.lock_loss(1'b0);
+      ref_cycles(between(2, 20));
+      cluster_pll_ctrl::drop_lock = 1'b0;
+      reg_expect(ADDR_STATUS, 32'h201, 32'h0, "LOCK and LOCK_LOST while lock is lost with ENABLE 0");
+      wait_status(32'h1, 32'h1, 60, "LOCK after a loss with ENABLE 0");
+      reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, model.status(32'h101), "STATUS after a loss of lock with ENABLE 0");
+    end
+
     // Bring the core up with the ranges in use
     program_ranges();
     first = opening_task();
@@ -2274,7 +2501,7 @@
     reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
     for (int i = 0; i < 6; i++) begin
       cycles(150);
-      reg_expect(ADDR_STATUS, 32'h103, 32'h003, "STATUS during traffic");
+      reg_expect(ADDR_STATUS, 32'h303, model.status(32'h003), "STATUS during traffic");
       reg_read(ADDR_DECLARED, previous);
       reg_read(ADDR_DECLARED, data);
       if (data < previous)
@@ -2298,12 +2525,18 @@
     foreach (unmapped[i])
       reg_expect(unmapped[i] | 16'h0104, 32'hFFFF_FFFF, 32'h0, "unmapped address above a core register");
 
+    // End of the hold after a short loss, and clears at its last edge
+    short_loss();
+    short_loss_release();
+    restart();
+    lock_lost_boundary();
+
     // ENABLE cleared: the core is held and says so
     reset_window = 1;
     reg_write_word(ADDR_CONTROL, 32'h0);
     cycles(PORT_CLEAR);
     closed_check = 1;
-    wait_status(32'h103, 32'h101, 40, "core reset after ENABLE was cleared");
+    wait_status(32'h303, model.status(32'h101), 40, "core reset after ENABLE was cleared");
 
     // A core access while the core is in reset is not acknowledged
     @(negedge clk_ref);
@@ -2318,6 +2551,7 @@
     reset_window = 1;
     x_check_on   = 0;
     rst_n        = 1'b0;
+    model.reference_reset();
     ref_cycles(3);
     reg_req      = 1'b0;
     ref_cycles(2);
@@ -2329,7 +2563,7 @@
     program_ranges();
     wait_status(32'h1, 32'h1, 40, "LOCK after rst_n");
     restart();
-    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after the restart");
+    reg_expect(ADDR_STATUS, 32'h303, model.status(32'h3), "STATUS after the restart");
     finish_run();
   endtask
 
@@ -2846,8 +3080,10 @@
   // ==========================================================================
 
   task automatic run_testmode();
-    tsu_task first;
-    longint  shift_start;
+    tsu_task   first;
+    longint    shift_start;
+    longint    dropped;
+    bit [31:0] data;
     for (int e = 0; e < 40; e++)
       plain_pool.push_back(5 + 13 * e);
     range_value[0] = {8'd0, 4'd1, 10'd2, 10'd1010};
@@ -2863,6 +3099,13 @@
     drain();
 
     for (int round = 0; round < 2; round++) begin
+      // LOCK_LOST set by a short loss, for the end of test mode to clear
+      reset_window = 1;
+      lock_glitch(1'b0, dropped);
+      model.lock_loss(1'b1);
+      ref_cycles(6);
+      reg_expect(ADDR_STATUS, 32'h302, model.status(32'h100), "CORE_RUNNING and LOCK_LOST before test mode");
+
       // Shift with random chain inputs
       links_on   = 0;
       x_check_on = 0;
@@ -2909,6 +3152,7 @@
       // Leave test mode and reset
       test_mode  = 1'b0;
       rst_n      = 1'b0;
+      model.reference_reset();
       test_clock_on = 0;
       x_check_on = 0;
       fork
@@ -2922,9 +3166,20 @@
           end
         end
       join_none
-      ref_cycles(4);
-      rst_n = 1'b1;
-      ref_cycles(4);
+      ref_cycles(3);
+
+      // STATUS read in the first cycle after the reset
+      fork
+        reg_read(ADDR_STATUS, data);
+        begin
+          ref_cycles(1);
+          #(between(1, 9000) * 1ps);
+          rst_n = 1'b1;
+          ref_cycles(4);
+        end
+      join
+      if ((data & 32'h202) !== 32'h0)
+        fail($sformatf("STATUS reads %h in the first access after test mode, CORE_RUNNING and LOCK_LOST 0 expected", data));
       disp_ready = 8'd0;
       model.core_reset();
       links_on     = 1;
--- a/model/kinsale_model_pkg.sv
+++ b/model/kinsale_model_pkg.sv
@@ -141,6 +141,10 @@
     int           provide_count;
     int           discarded_count;
 
+    // STATUS bit 9 (LOCK_LOST), and the core flag that sets it
+    bit           lock_lost;
+    bit           lock_lost_hold;
+
     // What the checks saw
     int           plain_waits;
     int           counted_waits;
@@ -191,6 +195,43 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // LOCK_LOST in STATUS
+    // ------------------------------------------------------------------------
+
+    // A loss of lock sampled on clk_core sets it only while ENABLE is 1
+    function void lock_loss(bit enable);
+      if (!enable)
+        return;
+      lock_lost      = 1;
+      lock_lost_hold = 1;
+    endfunction
+
+    // ENABLE is 0 in the core domain and the flag has passed the synchronizer
+    function void enable_low();
+      lock_lost_hold = 0;
+    endfunction
+
+    // The set wins over a clear while the core flag still holds
+    function void status_write(bit [31:0] data);
+      if (data[9] && !lock_lost_hold)
+        lock_lost = 0;
+    endfunction
+
+    // rst_n, and the end of test mode
+    function void reference_reset();
+      lock_lost      = 0;
+      lock_lost_hold = 0;
+    endfunction
+
+    // STATUS with the other bits given
+    function bit [31:0] status(bit [31:0] others);
+      bit [31:0] value;
+      value    = others;
+      value[9] = lock_lost;
+      return value;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Core reset: every queued task is lost and the event file is cleared
     // ------------------------------------------------------------------------
 
--- a/views/gen_pll_views.py
+++ b/views/gen_pll_views.py
@@ -260,6 +260,7 @@
         "",
         "package cluster_pll_ctrl;",
         "  bit drop_lock;",
+        "  bit lock_glitch;",
         "endpackage",
         "",
     ])
@@ -360,7 +361,10 @@
         "    end",
         "  end",
         "",
-        "  assign LOCK = lock_count == LOCK_CYCLES && div_valid && !restart;",
+        "  // A glitch lowers LOCK only while it is held, shorter than the",
+        "  // count's restart would allow, as a lock detector may.",
+        "  assign LOCK = lock_count == LOCK_CYCLES && div_valid && !restart",
+        "                && !cluster_pll_ctrl::lock_glitch;",
         "",
         "endmodule",
         "",
--- a/views/cluster_pll.v
+++ b/views/cluster_pll.v
@@ -94,6 +94,9 @@
     end
   end
 
-  assign LOCK = lock_count == LOCK_CYCLES && div_valid && !restart;
+  // A glitch lowers LOCK only while it is held, shorter than the
+  // count's restart would allow, as a lock detector may.
+  assign LOCK = lock_count == LOCK_CYCLES && div_valid && !restart
+                && !cluster_pll_ctrl::lock_glitch;
 
 endmodule
--- a/views/cluster_pll_ctrl.sv
+++ b/views/cluster_pll_ctrl.sv
@@ -6,4 +6,5 @@
 
 package cluster_pll_ctrl;
   bit drop_lock;
+  bit lock_glitch;
 endpackage
