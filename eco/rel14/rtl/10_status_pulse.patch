Release 1.4: STATUS[9] is PULSE, set by each pulse event and cleared by writing a one to it.

--- a/rtl/pbl_ctl.sv
+++ b/rtl/pbl_ctl.sv
@@ -284,6 +284,7 @@
   logic [2:0]  ctrl;
   logic [23:0] detect;
   logic        lost_flag;
+  logic        pulse_flag;
   logic [15:0] counter   [COUNTERS];
   logic        increment [COUNTERS];
   logic [31:0] read_value;
@@ -315,12 +316,15 @@
       ctrl      <= 3'h3;
       detect    <= 24'h001830;
       lost_flag <= 1'b0;
+      pulse_flag <= 1'b0;
       for (int k = 0; k < COUNTERS; k++) counter[k] <= '0;
     end else begin
       if (write_access && cfg_addr == 6'h00) ctrl   <= cfg_wdata[2:0];
       if (write_access && cfg_addr == 6'h01) detect <= cfg_wdata[23:0];
       if (write_access && cfg_addr == 6'h02 && cfg_wdata[8]) lost_flag <= 1'b0;
       if (blank_lost) lost_flag <= 1'b1;
+      if (write_access && cfg_addr == 6'h02 && cfg_wdata[9]) pulse_flag <= 1'b0;
+      if (pulse_seen) pulse_flag <= 1'b1;
       for (int k = 0; k < COUNTERS; k++) begin
         if (write_access && cfg_addr == 6'(4 + k)) counter[k] <= 16'(increment[k]);
         else if (increment[k] && counter[k] != 16'hffff) counter[k] <= counter[k] + 16'd1;
@@ -333,7 +337,7 @@
     case (cfg_addr)
       6'h00: read_value = {29'd0, ctrl};
       6'h01: read_value = {8'd0, detect};
-      6'h02: read_value = {23'd0, lost_flag, 3'd0, loading, windows_in_flight, receiving || rx_open};
+      6'h02: read_value = {22'd0, pulse_flag, lost_flag, 3'd0, loading, windows_in_flight, receiving || rx_open};
       6'h03: read_value = {23'd0, set_valid, set_number};
       6'h04: read_value = {16'd0, counter[0]};
       6'h05: read_value = {16'd0, counter[1]};
