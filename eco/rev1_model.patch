--- a/model/iex_model.sv
+++ b/model/iex_model.sv
@@ -159,6 +159,7 @@
     localparam int COUNTER_LOADS = 3 * NUM_LANES;
     localparam int COUNTER_CYCLES = 3 * NUM_LANES + 1;
     localparam int CODE_LOAD0 = 2 * NUM_LANES + 1;
+    localparam longint unsigned COUNTER_LIMIT = 64'h0000_ffff_ffff_ffff;
 
     // Storage
     payload_t payload [NUM_LANES][32];
@@ -281,8 +282,11 @@
       return value & 64'h0000_ffff_ffff_ffff;
     endfunction
 
+    // A count that would pass 2^48-1 stops there
     function void count(int n, int events);
-      counter[n] = wrap48(counter[n] + longint'(events));
+      longint unsigned total;
+      total = counter[n] + longint'(events);
+      counter[n] = total > COUNTER_LIMIT ? COUNTER_LIMIT : total;
     endfunction
 
     function void preset_counter(int n, longint unsigned value, longint unsigned slack);
