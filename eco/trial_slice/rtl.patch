--- a/rtl/slice/mre_slice.sv
+++ b/rtl/slice/mre_slice.sv
@@ -131,8 +131,8 @@
   logic                         registers_busy;
   logic                         traffic_busy;
 
-  // Gate the slice clock
-  assign clock_enable = wake || !rst_n || busy || credits_owed;
+  // Gate the slice clock, open also for a register request that comes without wake
+  assign clock_enable = wake || !rst_n || busy || credits_owed || cfg_req;
 
   mre_clock_gate u_clock_gate (
     .clk         (clk),
