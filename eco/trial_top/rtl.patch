--- a/rtl/mre_top.sv
+++ b/rtl/mre_top.sv
@@ -212,7 +212,8 @@
     .alarm_clear   (alarm_clear)
   );
 
-  assign slice_wake = ingress_wake | cfg_wake;
+  // Wake every slice for the whole of a register access
+  assign slice_wake = ingress_wake | cfg_wake | {4{core_busy_level}};
 
   // Check that each slice is woken two cycles ahead of a transfer
   // The check starts from a power-up value, because only a reset seen at a clock edge gives known history.
