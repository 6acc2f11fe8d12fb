--- a/rtl/spine/mre_spine_egress.sv
+++ b/rtl/spine/mre_spine_egress.sv
@@ -8,6 +8,7 @@
   input  logic                  scan_en,
 
   input  logic [3:0]            available,
+  input  logic [3:0]            available_sure,
   input  logic [COPY_WIDTH-1:0] head [4],
   output logic [3:0]            pop,
 
@@ -22,8 +23,13 @@
 
   logic                  space0;
   logic                  space1;
+  logic                  space1_next;
   logic [3:0]            holds0;
   logic [3:0]            holds1;
+  logic [3:0]            main0;
+  logic                  crowded;
+  logic                  retake_q;
+  logic [3:0]            barred0;
   logic [3:0]            eligible0;
   logic [3:0]            eligible1;
   logic [3:0]            exclusive0;
@@ -51,8 +57,19 @@
     return {grant[3] || grant[2], grant[3] || grant[1]};
   endfunction
 
+  // Count three or more slices that stay loaded at the next edge
+  assign crowded = (available_sure[0] && available_sure[1] && (available_sure[2] || available_sure[3])) || (available_sure[2] && available_sure[3] && (available_sure[0] || available_sure[1]));
+
+  // Let port 0 take the slice of its own register again at the next edge, unless three slices will be loaded and port 1 will have room
+  // No reset: reset clears the return counts and port 1's skid register, so two edges in reset set it.
+  always_ff @(posedge clk) begin
+    retake_q <= !(crowded && space1_next);
+  end
+
+  assign barred0 = retake_q ? 4'd0 : main0;
+
   // A port takes a slice only when the other port holds none of its copies
-  assign eligible0 = (space0 ? available : 4'd0) & ~holds1;
+  assign eligible0 = (space0 ? available : 4'd0) & ~holds1 & ~barred0;
   assign eligible1 = (space1 ? available : 4'd0) & ~holds0;
 
   // Serve slices that only port 0 can take first, so that both ports stay busy
@@ -92,7 +109,9 @@
     .load_slice (grant0),
     .load_desc  (desc0),
     .space      (space0),
+    .space_next (),
     .holds      (holds0),
+    .main_slice (main0),
     .eg_valid   (eg0_valid),
     .eg_desc    (eg0_desc),
     .eg_ready   (eg0_ready),
@@ -106,7 +125,9 @@
     .load_slice (grant1),
     .load_desc  (desc1),
     .space      (space1),
+    .space_next (space1_next),
     .holds      (holds1),
+    .main_slice (),
     .eg_valid   (eg1_valid),
     .eg_desc    (eg1_desc),
     .eg_ready   (eg1_ready),
--- a/rtl/spine/mre_spine_egress_port.sv
+++ b/rtl/spine/mre_spine_egress_port.sv
@@ -10,7 +10,9 @@
   input  logic [3:0]            load_slice,
   input  logic [COPY_WIDTH-1:0] load_desc,
   output logic                  space,
+  output logic                  space_next,
   output logic [3:0]            holds,
+  output logic [3:0]            main_slice,
 
   output logic                  eg_valid,
   output logic [COPY_WIDTH-1:0] eg_desc,
@@ -20,7 +22,6 @@
 
   logic                  load;
   logic                  main_valid;
-  logic [3:0]            main_slice;
   logic [COPY_WIDTH-1:0] main_desc;
   logic                  skid_valid;
   logic [3:0]            skid_slice;
@@ -96,6 +97,9 @@
   assign holds = main_slice | skid_slice;
 
   assign space = !skid_valid;
+
+  // Give the space flag that the next edge will register
+  assign space_next = !rst_n || move || (!load && !skid_valid);
   assign eg_valid = main_valid;
   assign eg_desc = main_desc;
   assign transferred = transferred_q;
--- a/rtl/spine/mre_spine_return.sv
+++ b/rtl/spine/mre_spine_return.sv
@@ -13,6 +13,7 @@
 
   input  logic [3:0]            pop,
   output logic [3:0]            available,
+  output logic [3:0]            available_sure,
   output logic [COPY_WIDTH-1:0] head [4]
 );
 
@@ -69,6 +70,9 @@
     end
 
     assign available[s] = available_q;
+
+    // Report a slice that stays loaded at the next edge, whatever this edge pops
+    assign available_sure[s] = slice_valid[s] || count[2] || count[1];
     assign head[s] = entry[read_pointer];
     assign slice_credit[s] = credit_q;
   end
--- a/rtl/mre_top.sv
+++ b/rtl/mre_top.sv
@@ -53,6 +53,7 @@
   logic [3:0]                out_credit;
   logic [3:0]                return_pop;
   logic [3:0]                return_available;
+  logic [3:0]                return_available_sure;
   logic [COPY_WIDTH-1:0]     return_head [4];
   logic                      port0_valid;
   logic                      port1_valid;
@@ -139,6 +140,7 @@
     .slice_credit(out_credit),
     .pop         (return_pop),
     .available   (return_available),
+    .available_sure (return_available_sure),
     .head        (return_head)
   );
 
@@ -147,6 +149,7 @@
     .rst_n      (egress_rst_n),
     .scan_en    (scan_en),
     .available  (return_available),
+    .available_sure (return_available_sure),
     .head       (return_head),
     .pop        (return_pop),
     .eg0_valid  (port0_valid),
