--- a/tb/carrier_recovery_tb.sv
+++ b/tb/carrier_recovery_tb.sv
@@ -1,5 +1,9 @@
 `timescale 1ns/1ps
 
+`ifndef CASES
+`define CASES "tests/cases/"
+`endif
+
 module carrier_recovery_tb;
 
   reg clk_core = 1'b0;
@@ -556,8 +560,8 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME");
-    read_stimulus({"tests/cases/", test_name, ".in"});
-    read_expected({"tests/cases/", test_name, ".exp"});
+    read_stimulus({`CASES, test_name, ".in"});
+    read_expected({`CASES, test_name, ".exp"});
     index_symbols();
     if (line_count == 0)
       fail("no input lines");
