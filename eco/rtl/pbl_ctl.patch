--- a/rtl/pbl_ctl.sv
+++ b/rtl/pbl_ctl.sv
@@ -45,6 +45,7 @@
   output logic        bypass,
   output logic [7:0]  thr_on,
   output logic [7:0]  thr_off,
+  output logic [7:0]  hang,
   input  logic        pulse_seen,     // one reg_clk cycle per event
   input  logic        blank_dropped,
   input  logic        blank_lost,
@@ -281,7 +282,7 @@
   localparam int COUNTERS = 6;
 
   logic [2:0]  ctrl;
-  logic [15:0] detect;
+  logic [23:0] detect;
   logic        lost_flag;
   logic [15:0] counter   [COUNTERS];
   logic        increment [COUNTERS];
@@ -312,12 +313,12 @@
   always_ff @(posedge reg_clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl      <= 3'h3;
-      detect    <= 16'h1830;
+      detect    <= 24'h001830;
       lost_flag <= 1'b0;
       for (int k = 0; k < COUNTERS; k++) counter[k] <= '0;
     end else begin
       if (write_access && cfg_addr == 6'h00) ctrl   <= cfg_wdata[2:0];
-      if (write_access && cfg_addr == 6'h01) detect <= cfg_wdata[15:0];
+      if (write_access && cfg_addr == 6'h01) detect <= cfg_wdata[23:0];
       if (write_access && cfg_addr == 6'h02 && cfg_wdata[8]) lost_flag <= 1'b0;
       if (blank_lost) lost_flag <= 1'b1;
       for (int k = 0; k < COUNTERS; k++) begin
@@ -331,7 +332,7 @@
     read_value = '0;
     case (cfg_addr)
       6'h00: read_value = {29'd0, ctrl};
-      6'h01: read_value = {16'd0, detect};
+      6'h01: read_value = {8'd0, detect};
       6'h02: read_value = {23'd0, lost_flag, 3'd0, loading, windows_in_flight, receiving || rx_open};
       6'h03: read_value = {23'd0, set_valid, set_number};
       6'h04: read_value = {16'd0, counter[0]};
@@ -358,5 +359,6 @@
   assign bypass     = ctrl[2];
   assign thr_on     = detect[7:0];
   assign thr_off    = detect[15:8];
+  assign hang       = detect[23:16];
 
 endmodule
