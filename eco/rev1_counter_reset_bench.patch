--- a/tb/iex_tb_pkg.sv
+++ b/tb/iex_tb_pkg.sv
@@ -17,6 +17,13 @@
   localparam logic [47:0] MASK48 = 48'hffff_ffff_ffff;
   localparam int REVISION = 1;
 
+  // Outcomes of a counter access against a core reset, and the distance within which two edges of the two clocks
+  // may be taken in either order
+  localparam int ACCESS_DONE = 1;
+  localparam int REFUSED_AT_START = 2;
+  localparam int REFUSED_IN_RESET = 4;
+  localparam real EDGE_TOLERANCE_NS = 0.05;
+
   localparam logic [31:0] ALL_LANES = 32'((64'd1 << NUM_LANES) - 1);
   localparam logic [NUM_LANES-1:0] SOME_LANES = NUM_LANES'(32'hffff_fff5);
 
@@ -114,6 +121,12 @@
     realtime presetn_fall_time = 0;
     realtime presetn_rise_time = 0;
 
+    // Falling clk edges and the rst_n edges, which the bench drives at them
+    realtime clk_fall_time = 0;
+    realtime clk_period_seen = 0;
+    realtime rst_n_fall_time = 0;
+    realtime rst_n_rise_time = 0;
+
     // An APB reset pulse that a run schedules in one cycle of its next access, and where its edges fall within the
     // low phase of pclk. A rise delay of 0 or more replaces the delay for the rising edge alone, and may place it
     // after the next rising pclk edge.
@@ -612,6 +625,13 @@
 
     function void drive_core_ports();
       bit garbage;
+      if (rst_n_next !== rst_n) begin
+        if (rst_n_next) begin
+          rst_n_rise_time = $realtime;
+        end else begin
+          rst_n_fall_time = $realtime;
+        end
+      end
       rst_n = rst_n_next;
       model.clear_requests();
       garbage = garbage_in_reset && model.reset_n_before == 0;
@@ -739,6 +759,8 @@
 
     // One clk cycle, at the falling edge: check the result ports, plan, decide the pins, step the model
     function void core_cycle();
+      clk_period_seen = $realtime - clk_fall_time;
+      clk_fall_time = $realtime;
       cycle++;
       check_result_ports();
       if (traffic_enable) begin
@@ -899,13 +921,15 @@
         if ((apb_current.write || error) && data !== '0) begin
           fail($sformatf("apb_prdata %08h at the end of a write or failed access, expected 0", data));
         end
+        // A counter access refused at its start ends in cycle 4, and one that the core refuses crosses as any other
         if (!apb_current.early) begin
-          if (error || !crosses_domains(apb_current)) begin
+          if (!crosses_domains(apb_current)) begin
             if (apb_index != 4) begin
               fail($sformatf("apb_pready in cycle %0d of an access to %03h, expected cycle 4", apb_index,
                              apb_current.address));
             end
-          end else if (clk_period_ns > 0.84 && clk_period_ns < 0.86 && (apb_index < 7 || apb_index > 10)) begin
+          end else if (clk_period_ns > 0.84 && clk_period_ns < 0.86 && !(error && apb_index == 4) &&
+                       (apb_index < 7 || apb_index > 10)) begin
             fail($sformatf("apb_pready in cycle %0d of a counter access to %03h, expected 7 to 10", apb_index,
                            apb_current.address));
           end
@@ -1742,7 +1766,8 @@
       drain();
 
       // A core reset at each point of a counter read or preset. PSLVERR if the core was in reset when the access
-      // started, otherwise a read returns the count before the reset or 0, never a mix.
+      // started or when its request reached the core, otherwise a read returns the count before the reset or 0, never
+      // a mix.
       for (int offset = -36; offset <= 48; offset += 4) begin
         longint unsigned old_count;
         longint unsigned new_count;
@@ -1752,6 +1777,9 @@
         bit abandoned;
         bit preset;
         int started;
+        int outcomes;
+        realtime take_early;
+        realtime take_late;
         preset = (offset + 36) % 12 == 8;
         old_count = 64'h5a5a_a5a5_c3c3 + longint'(offset);
         new_count = 64'h3c3c_0f0f_1e1e + longint'(offset);
@@ -1775,12 +1803,12 @@
           end
         join
         wait_cycles(6);
+        outcomes = reset_outcomes(take_early, take_late);
         if (abandoned) begin
           fail("counter access abandoned by a core reset");
-        end else if (error && offset >= 4) begin
-          fail($sformatf("counter access started %0d cycles before the core reset ended with PSLVERR", offset));
-        end else if (!error && offset <= -28) begin
-          fail($sformatf("counter access started %0d cycles into the core reset ended without PSLVERR", -offset));
+        end else if ((access_outcome(error) & outcomes) == 0) begin
+          fail($sformatf("counter access with the core reset %0d cycles after its start ended %s, expected %s", offset,
+                         outcome_names(access_outcome(error)), outcome_names(outcomes)));
         end else if (!error && !preset) begin
           if (low !== old_count[31:0] && low !== 32'h0) begin
             fail($sformatf("counter read across a core reset returned %08h, expected %08h or 0", low, old_count[31:0]));
@@ -2108,6 +2136,96 @@
       return apb_last_setup_time + 3.5 * PCLK_PERIOD_NS * 1ns;
     endfunction
 
+    // Edges A2 and E1 of the last core reset, the first and the last at which the core is in reset. While rst_n is
+    // still low, E1 lies far ahead.
+    function realtime reset_first_edge();
+      return rst_n_fall_time + 2.5 * clk_period_seen;
+    endfunction
+
+    function realtime reset_last_edge();
+      if (rst_n_rise_time < rst_n_fall_time) begin
+        return real'(NEVER) * 1ns;
+      end
+      return rst_n_rise_time + 1.5 * clk_period_seen;
+    endfunction
+
+    function realtime clk_edge_after(realtime moment);
+      realtime rising;
+      rising = clk_fall_time + 0.5 * clk_period_seen;
+      return rising + clk_period_seen * ($floor((moment - rising) / clk_period_seen) + 1.0);
+    endfunction
+
+    function bit taken_in_reset(realtime take);
+      return take > reset_first_edge() - 0.25 * clk_period_seen && take < reset_last_edge() + 0.25 * clk_period_seen;
+    endfunction
+
+    // Outcomes that the last counter access may have against the last core reset, as a mask. STATUS[16] in the cycle
+    // in which the access starts is the core's synchronized reset, which changes at A1 and E1, as the pclk edge that
+    // ends the setup cycle samples it. Unless that refuses the access, the core takes the request at the third rising
+    // clk edge after it leaves, and refuses it from A2 to E1. Where edges of the two clocks lie within the tolerance of
+    // each other, both orders are allowed, and take_early and take_late are the edges at which the core may take it.
+    function int reset_outcomes(output realtime take_early, output realtime take_late);
+      realtime tolerance;
+      realtime status_edge;
+      realtime status_fall;
+      realtime status_rise;
+      int outcomes;
+      tolerance = EDGE_TOLERANCE_NS * 1ns;
+      status_edge = apb_last_setup_time + 0.5 * PCLK_PERIOD_NS * 1ns;
+      status_fall = reset_first_edge() - clk_period_seen;
+      status_rise = reset_last_edge();
+      outcomes = 0;
+      take_early = 0;
+      take_late = 0;
+      if (status_edge > status_fall - tolerance && status_edge < status_rise + tolerance) begin
+        outcomes |= REFUSED_AT_START;
+      end
+      if (status_edge < status_fall + tolerance || status_edge > status_rise - tolerance) begin
+        take_early = clk_edge_after(request_time() - tolerance) + 2.0 * clk_period_seen;
+        take_late = clk_edge_after(request_time() + tolerance) + 2.0 * clk_period_seen;
+        outcomes |= taken_in_reset(take_early) ? REFUSED_IN_RESET : ACCESS_DONE;
+        outcomes |= taken_in_reset(take_late) ? REFUSED_IN_RESET : ACCESS_DONE;
+      end
+      return outcomes;
+    endfunction
+
+    // PSLVERR in cycle 4 refuses the last access at its start, and PSLVERR in the cycles of a crossing refuses it in
+    // the core
+    function int access_outcome(bit error);
+      if (!error) begin
+        return ACCESS_DONE;
+      end
+      if (apb_last_index == 4) begin
+        return REFUSED_AT_START;
+      end
+      if (apb_last_index >= 7 && apb_last_index <= 10) begin
+        return REFUSED_IN_RESET;
+      end
+      return 0;
+    endfunction
+
+    function string outcome_names(int outcomes);
+      string names [$];
+      string text;
+      if ((outcomes & ACCESS_DONE) != 0) begin
+        names.push_back("without error");
+      end
+      if ((outcomes & REFUSED_AT_START) != 0) begin
+        names.push_back("with PSLVERR in cycle 4");
+      end
+      if ((outcomes & REFUSED_IN_RESET) != 0) begin
+        names.push_back("with PSLVERR from the core");
+      end
+      if (names.size() == 0) begin
+        return $sformatf("with PSLVERR in cycle %0d", apb_last_index);
+      end
+      text = names[0];
+      for (int index = 1; index < names.size(); index++) begin
+        text = {text, " or ", names[index]};
+      end
+      return text;
+    endfunction
+
     // APB reset from cycle 3 of a preset of idle lane 3's branch counter, released just after the edge that ends
     // cycle 4. The core side is in reset when the request leaves and out of it while the request is still up. It acts
     // only on a request that it has first seen low, so the preset never lands.
@@ -2444,6 +2562,185 @@
       check_all_counters();
     endtask
 
+    // Counter accesses against a core reset
+
+    // Trials by length of the core reset, by access (read, preset) and by outcome that the timeline allows: without
+    // error before A2, refused at the start, refused by the core, without error after E1, and either of two
+    int reset_trials [2][2][5];
+
+    // One access to idle lane 4's branch counter against a core reset placed from the access's planned setup cycle. A
+    // long reset puts A2 the given number of clk cycles before the edge that ends cycle 2, where the access starts, and
+    // lasts until the access has ended. A reset of two cycles puts A2 the given number of clk cycles before the edge
+    // at which the core takes the request. Before a read, the counter holds a value whose copy differs from the read
+    // register's.
+    task counter_reset_trial(bit preset, bit minimum, int place, int index);
+      int n;
+      int outcomes;
+      int seen;
+      int kind;
+      bit error;
+      bit abandoned;
+      bit after;
+      longint unsigned copied;
+      longint unsigned old_value;
+      longint unsigned new_value;
+      longint unsigned expected;
+      longint unsigned value;
+      logic [31:0] data;
+      logic [31:0] high;
+      realtime setup;
+      realtime reset_fall;
+      realtime take_early;
+      realtime take_late;
+      realtime take;
+      n = 3 * (NUM_LANES - 1) + COUNTER_BRANCHES;
+      copied = 64'h0000_a5a5_0f0f_0000 + longint'(index);
+      old_value = 64'h0000_5a5a_f0f0_0000 + longint'(index);
+      new_value = 64'h0000_0077_5a5a_0000 + longint'(index);
+
+      // Read register and count, or the staged low half
+      if (preset) begin
+        expect_write(12'h100 + 12'(8 * n), new_value[31:0]);
+      end else begin
+        preset_counter(n, copied);
+        read_counter_low(n, data, error);
+        preset_counter(n, old_value);
+      end
+
+      // The access's setup cycle starts five pclk cycles on, and rst_n falls at the nearest falling clk edge to plan
+      @(pcycle_done);
+      setup = $realtime + 5.0 * PCLK_PERIOD_NS * 1ns;
+      if (minimum) begin
+        reset_fall = clk_edge_after(setup + 3.5 * PCLK_PERIOD_NS * 1ns) + (-0.5 - real'(place)) * clk_period_seen;
+      end else begin
+        reset_fall = setup + 1.5 * PCLK_PERIOD_NS * 1ns - (2.5 + real'(place)) * clk_period_seen;
+      end
+      fork
+        begin
+          repeat (4) @(pcycle_done);
+          apb_access(preset, 12'h100 + 12'(8 * n) + (preset ? 12'h4 : 12'h0), preset ? 32'(new_value[47:32]) : '0,
+                     data, error, abandoned);
+        end
+        begin
+          @(cycle_done);
+          while (clk_fall_time + 1.5 * clk_period_seen < reset_fall) begin
+            @(cycle_done);
+          end
+          rst_n_next = 0;
+          if (minimum) begin
+            repeat (2) @(cycle_done);
+            rst_n_next = 1;
+          end
+        end
+      join
+      wait_cycles(4);
+      outcomes = reset_outcomes(take_early, take_late);
+      seen = access_outcome(error);
+      if (minimum) begin
+        resynchronize_scheduler();
+      end else begin
+        release_core_reset_quietly();
+      end
+      wait_cycles(4);
+      if (apb_last_setup_time < setup - 0.01ns || apb_last_setup_time > setup + 0.01ns) begin
+        fail($sformatf("bench started the access at %0t, planned %0t", apb_last_setup_time, setup));
+      end
+
+      // Tally by the outcomes that the timeline allows
+      take = taken_in_reset(take_early) ? take_late : take_early;
+      after = take > reset_last_edge();
+      if (outcomes == ACCESS_DONE) begin
+        kind = after ? 3 : 0;
+      end else if (outcomes == REFUSED_AT_START) begin
+        kind = 1;
+      end else if (outcomes == REFUSED_IN_RESET) begin
+        kind = 2;
+      end else begin
+        kind = 4;
+      end
+      reset_trials[minimum][preset][kind]++;
+
+      // A refused access leaves the count and the read register, and one without error took effect
+      if (abandoned) begin
+        fail($sformatf("counter %0s abandoned by a core reset", preset ? "preset" : "read"));
+      end else if ((seen & outcomes) == 0) begin
+        fail($sformatf("counter %0s whose request %0s taken %0.2f clk cycles after A2 ended %0s, expected %0s",
+                       preset ? "preset" : "read", (outcomes & REFUSED_AT_START) != 0 ? "would have been" : "was",
+                       (take - reset_first_edge()) / clk_period_seen, outcome_names(seen), outcome_names(outcomes)));
+      end else if (preset) begin
+        expected = seen == ACCESS_DONE && after ? new_value : 0;
+        model.preset_counter(n, expected, 0);
+        read_counter(n, value);
+        if (value != expected) begin
+          fail($sformatf({"counter %0d reads %012h after a preset to %012h that ended %0s against a core reset, ",
+                          "expected %012h"}, n, value, new_value, outcome_names(seen), expected));
+        end
+      end else begin
+        if (seen != ACCESS_DONE) begin
+          expected = copied;
+        end else begin
+          expected = after ? 0 : old_value;
+        end
+        if (data !== (seen == ACCESS_DONE ? expected[31:0] : 32'h0)) begin
+          fail($sformatf("read of counter %0d that ended %0s against a core reset returned %08h", n,
+                         outcome_names(seen), data));
+        end
+        apb_read(12'h104 + 12'(8 * n), high, error);
+        if (error || high !== 32'(expected[47:32])) begin
+          fail($sformatf({"high half %08h (pslverr %0b) after a read of counter %0d that ended %0s against a core ",
+                          "reset, expected %04h"}, high, error, n, outcome_names(seen), expected[47:32]));
+        end
+        read_counter(n, value);
+        if (value != 0) begin
+          fail($sformatf("counter %0d reads %012h after a core reset", n, value));
+        end
+      end
+    endtask
+
+    task run_counter_reset();
+      power_on(0);
+      counter_reset_trials();
+    endtask
+
+    task counter_reset_trials();
+      string names [5];
+      names = '{"without error before A2", "refused at the start", "refused by the core", "without error after E1",
+                "at an edge"};
+
+      // Long resets, from an access that ends before A2 to one that starts several pclk cycles after it
+      for (int place = -14; place <= 16; place++) begin
+        counter_reset_trial(0, 0, place, place + 14);
+        counter_reset_trial(1, 0, place, place + 14);
+      end
+
+      // Resets of two cycles, the core taking the request from two edges before A2 to two after E1
+      for (int place = -2; place <= 3; place++) begin
+        counter_reset_trial(0, 1, place, place + 64);
+        counter_reset_trial(1, 1, place, place + 64);
+      end
+
+      // Every case was reached
+      for (int minimum = 0; minimum < 2; minimum++) begin
+        for (int preset = 0; preset < 2; preset++) begin
+          string text;
+          text = "";
+          for (int kind = 0; kind < 5; kind++) begin
+            if (kind > 0) begin
+              text = {text, ", "};
+            end
+            text = {text, $sformatf("%0d %0s", reset_trials[minimum][preset][kind], names[kind])};
+            if (reset_trials[minimum][preset][kind] == 0 && (kind == 2 || minimum == 1 && kind != 1 && kind != 4)) begin
+              fail($sformatf("bench placed no counter %0s %0s against a %0s core reset", preset ? "preset" : "read",
+                             names[kind], minimum ? "two-cycle" : "long"));
+            end
+          end
+          $display("Counter %0ss against a %0s core reset: %0s", preset ? "preset" : "read",
+                   minimum ? "two-cycle" : "long", text);
+        end
+      end
+      check_all_counters();
+    endtask
+
     task run();
       int seed;
       void'($value$plusargs("test=%s", test_name));
@@ -2455,7 +2752,10 @@
       case (test_name)
         "workload": run_workload();
         "random": run_random();
-        "core_reset": run_core_reset();
+        "core_reset": begin
+          run_core_reset();
+          counter_reset_trials();
+        end
         "apb_reset": run_apb_reset();
         "counters": run_counters();
         "collisions": run_collisions();
@@ -2464,6 +2764,7 @@
         "power_up": run_power_up();
         "handshake_reset": run_handshake_reset();
         "saturation": run_saturation();
+        "counter_reset": run_counter_reset();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
       wait_cycles(10);
