Release 1.4: REVISION reads 0x0104.

--- a/rtl/pbl_regs.sv
+++ b/rtl/pbl_regs.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0] ADDR_REVISION    = 8'h03;
 
   // Release 1.3, findings I4 and J1: major and minor release number.
-  localparam logic [15:0] REVISION_VALUE = 16'h0103;
+  localparam logic [15:0] REVISION_VALUE = 16'h0104;
 
   // ACCESS STEPS
   logic decode;        // access captured, being decoded
