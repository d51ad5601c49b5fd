--- a/tb/iex_tb_pkg.sv
+++ b/tb/iex_tb_pkg.sv
@@ -15,6 +15,7 @@
   localparam int LOAD_AHEAD = 5;
   localparam int RANDOM_ENTRIES = 28;
   localparam logic [47:0] MASK48 = 48'hffff_ffff_ffff;
+  localparam int REVISION = 1;
 
   localparam logic [31:0] ALL_LANES = 32'((64'd1 << NUM_LANES) - 1);
   localparam logic [NUM_LANES-1:0] SOME_LANES = NUM_LANES'(32'hffff_fff5);
@@ -22,6 +23,7 @@
   localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
   localparam logic [11:0] ADDRESS_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
+  localparam logic [31:0] CONFIG_VALUE = {20'h0, 4'(REVISION), 4'h0, 4'(NUM_LANES)};
 
   typedef struct {
     logic [4:0] entry;
@@ -983,6 +985,11 @@
       return counter_history[at_cycle % 128][n];
     endfunction
 
+    // A count that would pass 2^48-1 stops there
+    function longint unsigned saturated(longint unsigned value);
+      return value > MASK48 ? MASK48 : value;
+    endfunction
+
     function bit in_window(longint unsigned value, longint unsigned lower, longint unsigned upper);
       return ((value - lower) & MASK48) <= ((upper - lower) & MASK48);
     endfunction
@@ -1004,7 +1011,7 @@
       start = apb_last_setup_clk;
       wait_cycles(3);
       lower = counter_at(start - 3, n);
-      upper = (model.counter[n] + model.counter_slack[n]) & MASK48;
+      upper = saturated(model.counter[n] + model.counter_slack[n]);
       last_low = value;
       last_lower = lower;
       last_upper = upper;
@@ -1517,7 +1524,7 @@
       power_on(1);
 
       // Registers and errors
-      expect_read(ADDRESS_CONFIG, 32'(NUM_LANES));
+      expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
       expect_read(ADDRESS_CONTROL, ALL_LANES);
       expect_read(ADDRESS_STATUS, ALL_LANES);
       expect_write(ADDRESS_CONTROL, 32'hffff_fff5);
@@ -1528,7 +1535,7 @@
       expect_read(ADDRESS_CONTROL, 32'(SOME_LANES));
       expect_write(ADDRESS_CONTROL, ALL_LANES);
       wait_status('1);
-      expect_read(ADDRESS_CONFIG, 32'(NUM_LANES));
+      expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
       expect_read(12'h00c, 32'h0, 1);
       expect_read(12'h001, 32'h0, 1);
       expect_read(12'h0fc, 32'h0, 1);
@@ -1548,7 +1555,7 @@
       drain();
       check_all_counters();
 
-      // Presets just below 2^32 and 2^48, read across the carry in both half orders
+      // Presets just below 2^32 and 2^48, read across the carry and at the limit in both half orders
       for (int round = 0; round < 2; round++) begin
         longint unsigned base;
         base = round == 0 ? 64'h0000_ffff_fffd : 64'hffff_ffff_fffd;
@@ -1577,7 +1584,7 @@
         read_counter(3 * 1 + COUNTER_BRANCHES, value);
         read_counter(3 * 2 + COUNTER_FORWARDS, value);
         read_counter(COUNTER_LOADS, value);
-        if (value != ((base + 10) & MASK48)) begin
+        if (value != saturated(base + 10)) begin
           fail($sformatf("load counter %012h after ten loads from %012h", value, base));
         end
 
@@ -1585,7 +1592,7 @@
         read_counter_high(0, high);
         read_counter_low(0, data, error);
         read_counter_high(0, high);
-        if ({16'h0, high, data} != ((base + 5) & MASK48)) begin
+        if ({16'h0, high, data} != saturated(base + 5)) begin
           fail($sformatf("counter 0 reads %04h%08h after five issues from %012h", high, data, base));
         end
 
@@ -1699,7 +1706,7 @@
           expect_read(ADDRESS_STATUS, 32'h0001_0000 | 32'(control));
           expect_read(12'h100, 32'h0, 1);
           expect_write(12'h104, 32'h0, 1);
-          expect_read(ADDRESS_CONFIG, 32'(NUM_LANES));
+          expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
           expect_write(ADDRESS_CONTROL, 32'(control));
         end
         release_core_reset(first_accepting);
@@ -1922,7 +1929,7 @@
           fail($sformatf("read of counter %0d with the APB reset in its cycle %0d returned %08h, expected %08h", n,
                          fall_cycle, data, pattern[31:0]));
         end else if (n == COUNTER_CYCLES &&
-                     !low_in_window(data, counter_at(start - 3, n), (model.counter[n] + model.counter_slack[n]) & MASK48)) begin
+                     !low_in_window(data, counter_at(start - 3, n), saturated(model.counter[n] + model.counter_slack[n]))) begin
           fail($sformatf("read of the cycle counter with the APB reset in its cycle %0d returned %08h, expected %012h to %012h",
                          fall_cycle, data, counter_at(start - 3, n), model.counter[n]));
         end
@@ -2275,6 +2282,168 @@
       check_all_counters();
     endtask
 
+    // Counters at their limit
+
+    task expect_counter(int n, longint unsigned expected, string step);
+      longint unsigned value;
+      read_counter(n, value);
+      if (value != expected) begin
+        fail($sformatf("%s: counter %0d reads %012h, expected %012h", step, n, value, expected));
+      end
+    endtask
+
+    // Exact events on idle lanes from the next cycle on. Each issue in lane 1 is an add whose EX1 pair lane 3 takes
+    // in the next cycle, through both operands or through operand 1 alone. Lane 4 takes branches and the load ports
+    // load together or alone.
+    task limit_events(int double_forwards, int single_forwards, int branches, int double_loads, int single_loads);
+      int start;
+      int pairs;
+      start = cycle + 2;
+      pairs = double_forwards + single_forwards;
+      for (int index = 0; index < pairs; index++) begin
+        int at;
+        payload_t producer;
+        payload_t consumer;
+        at = start + 2 * index;
+        producer = make_word(OP_ADD, 0, 1, 0, 1, 32'h0000_0100 + 32'(index), 6'd0, 6'd0, 6'd0, 8'(8'h60 + index));
+        consumer = make_word(OP_ADD, 0, 0, 0, index >= double_forwards, 32'h0000_0007, 6'd0, 6'd0, 6'd0,
+                             8'(8'h70 + index));
+        plan_operation(1, at, at + 1, 16 + index % 8, producer, 4'd0, 4'd0);
+        plan_operation(3, at + 1, at + 2, 16 + index % 8, consumer, 4'd2, 4'd2);
+      end
+      for (int index = 0; index < branches; index++) begin
+        int at;
+        payload_t branch;
+        at = start + 2 * index;
+        branch = make_word(OP_BEQ, 0, 1, 1, 0, 32'h0, 6'd0, 6'd0, 6'd0, 8'(8'h80 + index));
+        plan_operation(4, at, at + 1, 16 + index % 8, branch, 4'd0, 4'd0);
+      end
+      for (int index = 0; index < double_loads + single_loads; index++) begin
+        plan_load(0, start + 2 * index, 6'(40 + index % 8), 64'(index));
+        if (index < double_loads) begin
+          plan_load(1, start + 2 * index, 6'(48 + index % 8), 64'(index + 8));
+        end
+      end
+      wait_cycles(2 * (pairs + branches + double_loads + single_loads) + 20);
+    endtask
+
+    task run_saturation();
+      int lane_ops;
+      int lane_forwards;
+      int lane_branches;
+      longint unsigned value;
+      logic [31:0] data;
+      bit error;
+      power_on(1);
+      lane_ops = 3 * 1 + COUNTER_OPS;
+      lane_forwards = 3 * 3 + COUNTER_FORWARDS;
+      lane_branches = 3 * 4 + COUNTER_BRANCHES;
+
+      // CONFIG gives the revision, and a write to it fails
+      apb_read(ADDRESS_CONFIG, data, error);
+      if (error || data[11:8] !== 4'(REVISION)) begin
+        fail($sformatf("CONFIG reads %08h, pslverr %0b, expected revision %0d in [11:8]", data, error, REVISION));
+      end
+      expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
+      expect_write(ADDRESS_CONFIG, 32'h0000_0f0f, 1);
+      expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
+
+      // Some traffic, then quiet lanes
+      traffic_enable = 1;
+      wait_cycles(100);
+      drain();
+
+      // One kind of counter per lane near the limit, and the loads and cycles
+      preset_counter(lane_ops, MASK48 - 2);
+      preset_counter(lane_forwards, MASK48 - 3);
+      preset_counter(lane_branches, MASK48 - 2);
+      preset_counter(COUNTER_LOADS, MASK48 - 3);
+      preset_counter(COUNTER_CYCLES, MASK48 - 400);
+
+      // Up to 2^48-2, an increment of 2 from 2^48-4 included
+      limit_events(1, 0, 1, 1, 0);
+      read_counter(COUNTER_CYCLES, value);
+      if (value == MASK48) begin
+        fail("cycle counter at the limit 400 cycles early");
+      end
+      expect_counter(lane_ops, MASK48 - 1, "one issue from 2^48-3");
+      expect_counter(lane_forwards, MASK48 - 1, "two forwards from 2^48-4");
+      expect_counter(lane_branches, MASK48 - 1, "one branch from 2^48-3");
+      expect_counter(COUNTER_LOADS, MASK48 - 1, "two loads from 2^48-4");
+
+      // To the limit: an increment of 1 from 2^48-2, and of 2 from 2^48-2
+      limit_events(1, 0, 1, 1, 0);
+      expect_counter(lane_ops, MASK48, "one issue from 2^48-2");
+      expect_counter(lane_forwards, MASK48, "two forwards from 2^48-2");
+      expect_counter(lane_branches, MASK48, "one branch from 2^48-2");
+      expect_counter(COUNTER_LOADS, MASK48, "two loads from 2^48-2");
+
+      // Events go on at the limit, by 1 and by 2
+      limit_events(2, 2, 3, 2, 2);
+      expect_counter(lane_ops, MASK48, "issues at the limit");
+      expect_counter(lane_forwards, MASK48, "forwards at the limit");
+      expect_counter(lane_branches, MASK48, "branches at the limit");
+      expect_counter(COUNTER_LOADS, MASK48, "loads at the limit");
+      wait_cycles(400);
+      expect_counter(COUNTER_CYCLES, MASK48, "cycles past the limit");
+
+      // A preset replaces a count at the limit, and counting goes on from it
+      preset_counter(lane_ops, 64'h0000_1234_5678);
+      preset_counter(lane_forwards, 64'h0);
+      preset_counter(lane_branches, MASK48);
+      preset_counter(COUNTER_LOADS, MASK48 - 1);
+      preset_counter(COUNTER_CYCLES, 64'h0000_0001_0000);
+      limit_events(1, 0, 1, 0, 1);
+      expect_counter(lane_ops, 64'h0000_1234_5679, "one issue after a preset at the limit");
+      expect_counter(lane_forwards, 64'h2, "two forwards after a preset at the limit");
+      expect_counter(lane_branches, MASK48, "one branch after a preset to the limit");
+      expect_counter(COUNTER_LOADS, MASK48, "one load after a preset at the limit to 2^48-2");
+      read_counter(COUNTER_CYCLES, value);
+      if (value < 64'h0000_0001_0000 || value > 64'h0000_0001_1000) begin
+        fail($sformatf("cycle counter reads %012h after a preset at the limit to 000000010000", value));
+      end
+
+      // Every counter near the limit, then reads in traffic of those that reached it
+      for (int n = 0; n < COUNTERS; n++) begin
+        preset_counter(n, MASK48 - 4);
+      end
+      load_percent = 35;
+      traffic_enable = 1;
+      wait_cycles(300);
+      for (int n = 0; n < COUNTERS; n++) begin
+        expect_counter(n, MASK48, "read in traffic");
+      end
+
+      // A preset in traffic of a counter at the limit
+      preset_counter(0, 64'h0000_0000_1000);
+      read_counter(0, value);
+      if (value < 64'h0000_0000_1000 || value == MASK48) begin
+        fail($sformatf("counter 0 reads %012h in traffic after a preset at the limit to 000000001000", value));
+      end
+      preset_counter(0, MASK48 - 1);
+      wait_cycles(50);
+      expect_counter(0, MASK48, "read in traffic after a preset to 2^48-2");
+
+      // A core reset in mid-traffic clears counters at the limit
+      assert_core_reset();
+      wait_cycles(8);
+      release_core_reset_quietly();
+      wait_cycles(4);
+      for (int n = 0; n < COUNTERS; n++) begin
+        read_counter(n, value);
+        if ((n != COUNTER_CYCLES && value != 0) || (n == COUNTER_CYCLES && value > 64'h1000)) begin
+          fail($sformatf("counter %0d reads %012h after a core reset at the limit", n, value));
+        end
+      end
+
+      // Counting goes on after the reset
+      fill_register_file();
+      traffic_enable = 1;
+      wait_cycles(200);
+      drain();
+      check_all_counters();
+    endtask
+
     task run();
       int seed;
       void'($value$plusargs("test=%s", test_name));
@@ -2294,6 +2463,7 @@
         "zero_operand": run_zero_operand();
         "power_up": run_power_up();
         "handshake_reset": run_handshake_reset();
+        "saturation": run_saturation();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
       wait_cycles(10);
