--- a/rtl/slice/mre_slice.sv
+++ b/rtl/slice/mre_slice.sv
@@ -134,10 +134,13 @@
   // Gate the slice clock
   assign clock_enable = wake || !rst_n || busy || credits_owed;
 
+  // Open the gate also for a register request that comes without wake
+  // The request takes the test enable alone, which the gate ORs with its enable, and scan_en joins the enable,
+  // because the request's path to the gate's latch has no room for a second input.
   mre_clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (clock_enable),
-    .test_enable (scan_en),
+    .enable      (clock_enable || scan_en),
+    .test_enable (cfg_req),
     .gated_clk   (gated_clk)
   );
 
