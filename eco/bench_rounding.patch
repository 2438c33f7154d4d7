--- a/tb/cfr_pass_tb.sv
+++ b/tb/cfr_pass_tb.sv
@@ -1647,7 +1647,8 @@
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    round_eco = $test$plusargs("eco");
+    // The ECO revision's copy checks rounding unless +base asks for truncation
+    round_eco = !$test$plusargs("base");
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
 
--- a/tb/cfr_top_tb.sv
+++ b/tb/cfr_top_tb.sv
@@ -128,7 +128,7 @@
   bit test_known = 1'b0;
   bit debug = 1'b0;
   int seed = 1;
-  bit round_eco = 1'b0;
+  bit round_eco = 1'b1;
   int errors = 0;
   bit checking = 1'b0;
   bit finished = 1'b0;
@@ -3830,7 +3830,8 @@
   initial begin
     vector_t closing;
     void'($value$plusargs("seed=%d", seed));
-    round_eco = $test$plusargs("eco");
+    // The ECO revision's copy checks rounding unless +base asks for truncation
+    round_eco = !$test$plusargs("base");
     debug = $test$plusargs("debug");
     stimulus::state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
     void'(random32());
