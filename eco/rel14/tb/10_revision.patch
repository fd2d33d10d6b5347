Release 1.4: REVISION reads 0x0104.

--- a/tb/pbl_tb.sv
+++ b/tb/pbl_tb.sv
@@ -24,7 +24,7 @@
   localparam int SYMBOLS_DONE = 8;
   localparam int CTL_ERRORS = 9;
   localparam bit [31:0] ID_VALUE = 32'h5042_4C31;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0104;
 
   function automatic bit [7:0] stream_reg(int stream, int offset);
     return 8'(8'h80 + 8'h20 * stream + offset);
