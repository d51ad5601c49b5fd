--- a/rtl/iex.sv
+++ b/rtl/iex.sv
@@ -100,7 +100,7 @@ module iex
   logic                           counter_write;
   logic [COUNTER_WIDTH-1:0]       counter_preset;
   logic                           counter_acknowledge;
-  logic [COUNTER_WIDTH-1:0]       counter_hold;
+  logic [COUNTER_WIDTH:0]         counter_hold;
 
   // Core reset
   iex_synchronizer u_core_reset_sync (
--- a/rtl/iex_apb.sv
+++ b/rtl/iex_apb.sv
@@ -29,7 +29,7 @@ module iex_apb
   output logic                     request_write,
   output logic [COUNTER_WIDTH-1:0] request_preset,
   input  logic                     acknowledge,
-  input  logic [COUNTER_WIDTH-1:0] hold
+  input  logic [COUNTER_WIDTH:0]   hold
 );
 
   localparam int COUNTERS = COUNTERS_PER_LANE * NUM_LANES + 2;
@@ -191,10 +191,14 @@ module iex_apb
           end
         end
 
+        // The core refuses a request that it took in reset, and the access then has no effect
         REQUEST: begin
           if (acknowledge_sync) begin
             request_q <= 1'b0;
-            if (request_write_q) begin
+            if (hold[COUNTER_WIDTH]) begin
+              prdata_q <= '0;
+              pslverr_q <= 1'b1;
+            end else if (request_write_q) begin
               prdata_q <= '0;
             end else begin
               read_high <= hold[COUNTER_WIDTH-1:32];
--- a/rtl/iex_counters.sv
+++ b/rtl/iex_counters.sv
@@ -1,8 +1,10 @@
 // Event counters, which stop at all ones, and the core side of the counter handshake. A request
 // from the APB block is seen through a synchronizer; the first cycle it is up while the
 // acknowledge is low either copies the indexed counter into the hold register or presets it, and
-// raises the acknowledge, which falls again once the request has fallen. The index, direction and
-// preset value cross unsynchronized because the APB block holds them while its request is up.
+// raises the acknowledge, which falls again once the request has fallen. The top bit of the hold
+// register records whether the core was in reset when it took the request, and the APB block then
+// ends the access with PSLVERR. The index, direction and preset value cross unsynchronized because
+// the APB block holds them while its request is up.
 module iex_counters
   import iex_pkg::*;
 #(
@@ -23,7 +25,7 @@ module iex_counters
   input  logic                          request_write,
   input  logic [COUNTER_WIDTH-1:0]      request_preset,
   output logic                          acknowledge,
-  output logic [COUNTER_WIDTH-1:0]      hold
+  output logic [COUNTER_WIDTH:0]        hold
 );
 
   localparam int COUNTERS = COUNTERS_PER_LANE * NUM_LANES + 2;
@@ -34,7 +36,7 @@ module iex_counters
   logic                     acknowledge_q;
   logic                     request_armed;
   logic                     start;
-  logic [COUNTER_WIDTH-1:0] hold_q;
+  logic [COUNTER_WIDTH:0]   hold_q;
   logic [COUNTER_WIDTH-1:0] selected;
   logic [NUM_LANES-1:0]     issue_event;
   logic [NUM_LANES*2-1:0]   forward_event;
@@ -87,10 +89,14 @@ module iex_counters
   end
 
   // The hold register is data and has no reset, so that an APB reset in the clk domain cannot
-  // clear it while the pclk side, still out of reset, is taking a copy.
+  // clear it while the pclk side, still out of reset, is taking a copy. A core reset overrides a
+  // preset and clears a count, so a request taken in reset is marked as refused.
   always_ff @(posedge clk) begin
+    if (start) begin
+      hold_q[COUNTER_WIDTH] <= core_reset;
+    end
     if (start && !request_write) begin
-      hold_q <= selected;
+      hold_q[COUNTER_WIDTH-1:0] <= selected;
     end
   end
 
