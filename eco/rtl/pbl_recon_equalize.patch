--- a/rtl/pbl_recon_equalize.sv
+++ b/rtl/pbl_recon_equalize.sv
@@ -17,6 +17,7 @@
   input  logic        [63:0]          chm_rdata,
 
   input  logic        [7:0]           slot_modulation,
+  input  logic        [3:0]           slot_erased,
 
   output logic                        spa_en,
   output logic        [7:0]           spa_addr,
@@ -224,7 +225,7 @@
     if (conj[7])
       spa_wdata <= {16'(signed'(dh_ri[W-1:0])), 16'(signed'(dh_rr[W-1:0]))};
     else if (final_frame[7])
-      spa_wdata <= {reliability, dh_ri[11:0], dh_rr[11:0]};
+      spa_wdata <= {slot_erased[slot[7]] ? 8'd0 : reliability, dh_ri[11:0], dh_rr[11:0]};
     else
       spa_wdata <= {16'(round_sat_w(dh_sum_im)), 16'(round_sat_w(dh_sum_re))};
 
