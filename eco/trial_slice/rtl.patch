--- a/rtl/slice/mre_slice.sv
+++ b/rtl/slice/mre_slice.sv
@@ -134,10 +134,12 @@
   // Gate the slice clock
   assign clock_enable = wake || !rst_n || busy || credits_owed;
 
+  // Open the gate also for a register request that comes without wake
+  // The request enters at the test enable, which the gate ORs with its enable, so that the enable's paths keep their timing.
   mre_clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (clock_enable),
-    .test_enable (scan_en),
+    .test_enable (scan_en || cfg_req),
     .gated_clk   (gated_clk)
   );
 
