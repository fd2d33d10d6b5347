--- a/rtl/pbl_detect.sv
+++ b/rtl/pbl_detect.sv
@@ -9,6 +9,7 @@
 
   input  logic [7:0]  thr_on,
   input  logic [7:0]  thr_off,
+  input  logic [7:0]  hang,           // samples that h stays set after the last pass
 
   output logic        trail_en,       // sample memory port A read
   output logic [7:0]  trail_addr,
@@ -258,20 +259,32 @@
   assign above = 30'({short_compared, 7'd0}) > limit;
 
   // PULSE STATE
+  // since_pass counts the samples after the last one that passed its test.
+  // Its compare with hang reads two registers, so the hang term adds one
+  // gate behind the threshold compare.
+  logic       pass;
+  logic [7:0] since_pass;
+
   always_comb begin
+    pass   = h_prev ? above : above_on;
     h_next = 1'b0;
-    if (stage_sample[14] && stage_armed[14]) h_next = h_prev ? above : above_on;
+    if (stage_sample[14] && stage_armed[14]) h_next = pass || (h_prev && since_pass < hang);
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       h_prev     <= 1'b0;
+      since_pass <= '0;
       pulse      <= 1'b0;
       step_valid <= 1'b0;
     end else begin
       step_valid <= stage_valid[14];
       pulse      <= stage_valid[14] && stage_sample[14] && h_next && !h_prev;
-      if (stage_valid[14] && stage_sample[14]) h_prev <= h_next;
+      if (stage_valid[14] && stage_sample[14]) begin
+        h_prev <= h_next;
+        if (pass) since_pass <= '0;
+        else if (since_pass != 8'hff) since_pass <= since_pass + 8'd1;
+      end
     end
   end
 
