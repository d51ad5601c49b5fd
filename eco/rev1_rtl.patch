--- a/rtl/iex_apb.sv
+++ b/rtl/iex_apb.sv
@@ -33,6 +33,7 @@
 );
 
   localparam int COUNTERS = COUNTERS_PER_LANE * NUM_LANES + 2;
+  localparam logic [3:0] REVISION = 4'd1;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -122,7 +123,7 @@
   assign counter_high = paddr_q[2];
 
   assign status_value = {15'd0, core_in_reset, {(16 - NUM_LANES){1'b0}}, lane_status};
-  assign config_value = 32'(NUM_LANES);
+  assign config_value = {20'd0, REVISION, 4'd0, 4'(NUM_LANES)};
 
   // Access state
   always_ff @(posedge pclk) begin
--- a/rtl/iex_counters.sv
+++ b/rtl/iex_counters.sv
@@ -1,8 +1,8 @@
-// Event counters and the core side of the counter handshake. A request from the APB block is
-// seen through a synchronizer; the first cycle it is up while the acknowledge is low either
-// copies the indexed counter into the hold register or presets it, and raises the acknowledge,
-// which falls again once the request has fallen. The index, direction and preset value cross
-// unsynchronized because the APB block holds them while its request is up.
+// Event counters, which stop at all ones, and the core side of the counter handshake. A request
+// from the APB block is seen through a synchronizer; the first cycle it is up while the
+// acknowledge is low either copies the indexed counter into the hold register or presets it, and
+// raises the acknowledge, which falls again once the request has fallen. The index, direction and
+// preset value cross unsynchronized because the APB block holds them while its request is up.
 module iex_counters
   import iex_pkg::*;
 #(
@@ -129,6 +129,7 @@
   for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
     logic                     counter_clk;
     logic [COUNTER_WIDTH-1:0] value;
+    logic [COUNTER_WIDTH:0]   sum;
 
     assign preset_hit[n] = start & request_write & (request_index == n);
 
@@ -144,13 +145,19 @@
       );
     end
 
+    // The count is at most all ones and the increment at most 2, so the carry out of the sum is
+    // exactly the overflow, and it holds the counter at all ones.
+    assign sum = {1'b0, value} + (COUNTER_WIDTH + 1)'(increment[n]);
+
     always_ff @(posedge counter_clk) begin
       if (core_reset) begin
         value <= '0;
       end else if (preset_hit[n]) begin
         value <= request_preset;
+      end else if (sum[COUNTER_WIDTH]) begin
+        value <= '1;
       end else begin
-        value <= value + COUNTER_WIDTH'(increment[n]);
+        value <= sum[COUNTER_WIDTH-1:0];
       end
     end
 
