--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -18,7 +18,8 @@
   output logic link_open,
   output logic core_running,
   output logic drain,
-  output logic ports_open
+  output logic ports_open,
+  output logic lock_lost
 );
 
   // --------------------------------------------------------------------------
@@ -78,7 +79,6 @@
   // Run, link and core reset
   // --------------------------------------------------------------------------
 
-  logic lock_lost;
   logic run;
   logic run_delayed;
   logic core_reset_q;
--- a/rtl/kinsale_tsu.sv
+++ b/rtl/kinsale_tsu.sv
@@ -99,6 +99,7 @@
   logic       core_running;
   logic       drain;
   logic       ports_open;
+  logic       core_lock_lost;
 
   pll_wrapper u_pll (
     .clk_ref (clk_ref),
@@ -123,7 +124,8 @@
     .link_open    (link_open),
     .core_running (core_running),
     .drain        (drain),
-    .ports_open   (ports_open)
+    .ports_open   (ports_open),
+    .lock_lost    (core_lock_lost)
   );
 
   top_clock_buffer u_clock_out (
@@ -186,6 +188,7 @@
     .pll_lock         (pll_lock),
     .core_reset       (core_reset),
     .core_running     (core_running),
+    .core_lock_lost   (core_lock_lost),
     .enable           (enable),
     .pll_divider      (pll_divider),
     .range_base       (range_base),
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -17,6 +17,7 @@
   input  logic        pll_lock,
   input  logic        core_reset,
   input  logic        core_running,
+  input  logic        core_lock_lost,
   output logic        enable,
   output logic [7:0]  pll_divider,
   output logic [39:0] range_base,
@@ -73,6 +74,7 @@
   logic core_reset_ref;
   logic core_running_ref;
   logic acknowledge_ref;
+  logic lock_lost_ref;
 
   sync_bit u_lock_sync (
     .clk (clk),
@@ -98,6 +100,12 @@
     .q   (acknowledge_ref)
   );
 
+  sync_bit u_lock_lost_sync (
+    .clk (clk),
+    .d   (core_lock_lost),
+    .q   (lock_lost_ref)
+  );
+
   // --------------------------------------------------------------------------
   // Access control
   // --------------------------------------------------------------------------
@@ -172,6 +180,23 @@
     end
   end
 
+  // LOCK_LOST follows the core's hold after a loss of lock, which is set
+  // only while ENABLE is 1 and also catches a loss too short for lock_ref.
+  // Like ENABLE it stays out of scan and is clear while test_mode is high.
+  logic lock_lost_q;
+
+  always_ff @(posedge clk or posedge test_mode) begin
+    if (test_mode) begin
+      lock_lost_q <= 1'b0;
+    end else if (reset) begin
+      lock_lost_q <= 1'b0;
+    end else if (lock_lost_ref) begin
+      lock_lost_q <= 1'b1;
+    end else if (local_write && address_q == ADDRESS_STATUS && wdata_q[9]) begin
+      lock_lost_q <= 1'b0;
+    end
+  end
+
   assign enable      = enable_q;
   assign pll_divider = divider_q;
 
@@ -196,7 +221,7 @@
     else if (address_q == ADDRESS_CONTROL)
       local_data[0] = enable_q;
     else if (address_q == ADDRESS_STATUS)
-      local_data = {23'd0, reset_seen, 6'd0, core_running_ref, lock_ref};
+      local_data = {22'd0, lock_lost_q, reset_seen, 6'd0, core_running_ref, lock_ref};
     else if (address_q == ADDRESS_PLL_DIV)
       local_data[7:0] = divider_q;
     else if (range_address)
