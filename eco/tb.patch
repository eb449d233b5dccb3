diff -ru a/tb/mau_tb.sv b/tb/mau_tb.sv
--- a/tb/mau_tb.sv
+++ b/tb/mau_tb.sv
@@ -43,6 +43,7 @@
 
   // Case files
   string test_name;
+  string cases;
   logic [RECORD_BITS-1:0] stimulus [0:STIMULUS_DEPTH-1];
   logic [RECORD_BITS-1:0] expected [0:EXPECTED_DEPTH-1];
 
@@ -528,9 +529,12 @@
     end
     random_state = 32'h9E37_79B9 ^ seed;
     if (random_state == 0) random_state = 1;
-    $display("test %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    $display("test %s, seed %0d, period %.3f ns, cases in %s", test_name, seed, period_ns, cases);
+    $readmemh({cases, "/", test_name, ".stim.hex"}, stimulus);
+    $readmemh({cases, "/", test_name, ".expect.hex"}, expected);
 
     // Settings that must stand before the clock starts
     pc = 0;
