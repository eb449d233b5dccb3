diff -ru a/tb/mau_tb.sv b/tb/mau_tb.sv
--- a/tb/mau_tb.sv
+++ b/tb/mau_tb.sv
@@ -43,6 +43,10 @@
 
   // Case files
   string test_name;
+  string cases;
+  string then_name;
+  string case_name;
+  bit then_played;
   logic [RECORD_BITS-1:0] stimulus [0:STIMULUS_DEPTH-1];
   logic [RECORD_BITS-1:0] expected [0:EXPECTED_DEPTH-1];
 
@@ -60,14 +64,20 @@
   int inside_count;
   int max_inside;
 
+  // IDs of a follow-on case start above every ID of the case before it
+  int id_base;
+  int id_top;
+
   // Failures
   int failures;
   int reported;
+  int first_failures;
 
   // Cycle count and watchdog
   longint cycle;
   longint watchdog_limit;
   longint run_start_cycle;
+  longint case_start_cycle;
 
   // Reset windows, in clock edges
   logic rst_sampled;
@@ -120,7 +130,11 @@
   function automatic void fail(string message);
     failures++;
     if (reported < 30) begin
-      $display("[%0d] ERROR %s", cycle, message);
+      if (then_name != "") begin
+        $display("[%0d] ERROR %s: %s", cycle, case_name, message);
+      end else begin
+        $display("[%0d] ERROR %s", cycle, message);
+      end
       reported++;
     end
   endfunction
@@ -429,17 +443,46 @@
                real'(measure_last - measure_first) / (measure_last_time - measure_first_time));
     end
     $display("FIGURE cycles %0d", cycle - run_start_cycle);
-    $display("%s: %0d vectors sent, %0d taken, %0d received, %0d dropped by %0d resets, at most %0d inside, %0d failures",
-             test_name, sent_count, accepted_count, received_count, lost_count, resets_seen, max_inside, failures);
+    report_case();
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL %0d errors in test %s", failures, test_name);
+      if (then_name == "") begin
+        $display("BENCH FAIL %0d errors in test %s", failures, test_name);
+      end else if (!then_played) begin
+        $display("BENCH FAIL %0d errors in test %s, test %s not played", failures, test_name, then_name);
+      end else begin
+        $display("BENCH FAIL %0d errors: %0d in test %s, %0d in test %s", failures, first_failures, test_name,
+                 failures - first_failures, then_name);
+      end
       $error("testbench failed");
     end
     $finish;
   endtask
 
+  function automatic void report_case();
+    $display("%s: %0d vectors sent, %0d taken, %0d received, %0d dropped by %0d resets, at most %0d inside, %0d failures",
+             case_name, sent_count, accepted_count, received_count, lost_count, resets_seen, max_inside,
+             failures - (then_played ? first_failures : 0));
+  endfunction
+
+  // Read a case's stimulus and expected outputs
+  task automatic load_case(string name);
+    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
+    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
+    $readmemh({cases, "/", name, ".stim.hex"}, stimulus);
+    $readmemh({cases, "/", name, ".expect.hex"}, expected);
+    if (stimulus[0][7:0] != CMD_TABLES) begin
+      fail("no stimulus read");
+      finish_run();
+    end
+    if (int'(stimulus[0][15:8]) != mau_pkg::TABLES) begin
+      fail($sformatf("cases made for %0d tables, the RTL has %0d; run model/gen_cases.py",
+                     stimulus[0][15:8], mau_pkg::TABLES));
+      finish_run();
+    end
+  endtask
+
   // Apply a monitor setting record
   task automatic set_monitor(logic [271:0] payload);
     tv_monitor_env::thermal_code = payload[11:0];
@@ -515,9 +558,12 @@
       aliased[i] = 1'b0;
       entry_of[i] = '0;
     end
-    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
-    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
     id_offset = 0;
+    id_base = 0;
+    id_top = 0;
+    first_failures = 0;
+    case_start_cycle = 0;
+    then_played = 1'b0;
 
     // Test and seed
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -528,21 +574,19 @@
     end
     random_state = 32'h9E37_79B9 ^ seed;
     if (random_state == 0) random_state = 1;
-    $display("test %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
+    case_name = test_name;
+    $display("test %s, seed %0d, period %.3f ns, cases in %s", test_name, seed, period_ns, cases);
+    if (then_name != "") $display("then test %s", then_name);
 
     // Settings that must stand before the clock starts
     pc = 0;
-    if (stimulus[0][7:0] != CMD_TABLES) begin
-      fail("no stimulus read");
-      finish_run();
-    end
-    if (int'(stimulus[0][15:8]) != mau_pkg::TABLES) begin
-      fail($sformatf("cases made for %0d tables, the RTL has %0d; run model/gen_cases.py",
-                     stimulus[0][15:8], mau_pkg::TABLES));
-      finish_run();
-    end
+    load_case(test_name);
     pc = 1;
     while (stimulus[pc][7:0] == CMD_MONITOR || stimulus[pc][7:0] == CMD_WATCHDOG) begin
       if (stimulus[pc][7:0] == CMD_MONITOR) set_monitor(stimulus[pc][RECORD_BITS-1:8]);
@@ -576,7 +620,11 @@
           if (op == CMD_SEND) wait_queue_below(3);
           vector = payload;
           base = id_of(vector);
+          if (int'(base) + id_offset >= ID_COUNT) begin
+            fail($sformatf("vector ID %0d beyond the ID space", int'(base) + id_offset));
+          end
           id = base + 16'(id_offset);
+          if (int'(id) >= id_top) id_top = int'(id) + 1;
           vector[16 + ID_LOW +: 16] = id;
           if (state_of[id] != STATE_NONE) begin
             fail($sformatf("vector ID %0d used twice", id));
@@ -640,7 +688,7 @@
           call_count.push_back(int'(payload[31:16]));
           call_stride.push_back(int'(payload[63:48]));
           offset_stack.push_back(id_offset);
-          id_offset = int'(payload[47:32]);
+          id_offset = id_base + int'(payload[47:32]);
           pc = int'(payload[15:0]);
         end
         CMD_RETURN: begin
@@ -664,17 +712,52 @@
           measure_first = received_count + int'(payload[31:0]);
           measure_last = received_count + int'(payload[63:32]);
         end
-        CMD_WATCHDOG: watchdog_limit = longint'(payload[31:0]);
+        CMD_WATCHDOG: watchdog_limit = case_start_cycle + longint'(payload[31:0]);
         CMD_STREAM: streaming = payload[0];
         CMD_ALIAS: begin
+          // The alias is the datum that a table writes, so the ID base does not apply to it
+          if (id_base > 0 && int'(payload[15:0]) >= id_base) begin
+            fail($sformatf("alias %0d falls among the IDs of test %s", payload[15:0], case_name));
+          end
           aliased[payload[15:0]] = 1'b1;
-          entry_of[payload[15:0]] = payload[31:16];
+          entry_of[payload[15:0]] = payload[31:16] + 16'(id_base);
+          if (int'(payload[15:0]) >= id_top) id_top = int'(payload[15:0]) + 1;
         end
         CMD_PRINT: $display("[%0d] %0s", cycle, payload[255:0]);
         CMD_END: begin
           wait_drained();
           repeat (20) @(negedge clk);
-          finish_run();
+          if (then_name == "" || then_played || failures > 0) begin
+            finish_run();
+          end else begin
+            // Close the first case
+            report_case();
+            first_failures = failures;
+            sent_count = 0;
+            accepted_count = 0;
+            received_count = 0;
+            lost_count = 0;
+            resets_seen = 0;
+            max_inside = 0;
+
+            // Play the next case from its start, with the bench's patterns as at power-up
+            then_played = 1'b1;
+            case_name = then_name;
+            id_base = id_top;
+            id_offset = id_base;
+            case_start_cycle = cycle;
+            watchdog_limit = cycle + 100000;
+            ready_mode = READY_HIGH;
+            ready_first = 1;
+            ready_second = 1;
+            ready_count = 0;
+            valid_mode = VALID_ALWAYS;
+            valid_percent = 100;
+            streaming = 1'b0;
+            $display("[%0d] test %s, IDs from %0d", cycle, case_name, id_base);
+            load_case(case_name);
+            pc = 1;
+          end
         end
         default: begin
           fail($sformatf("unknown command %0d at %0d", op, pc - 1));
