--- a/rtl/pbl_recon.sv
+++ b/rtl/pbl_recon.sv
@@ -70,6 +70,7 @@
   logic [4:0] read_tag;
   logic [7:0] slot_modulation;
   logic [3:0] slot_overrun;
+  logic [3:0] slot_erased;
   logic       sched_busy, refill_busy, equalize_busy, drain_busy;
 
   pbl_recon_sched u_sched (
@@ -122,6 +123,7 @@
     .fft_in_re    (fft_in_re),
     .fft_in_im    (fft_in_im),
     .fft_in_tag   (fft_in_tag),
+    .slot_erased  (slot_erased),
     .busy         (refill_busy)
   );
 
@@ -138,6 +140,7 @@
     .chm_addr        (chm_addr),
     .chm_rdata       (chm_rdata),
     .slot_modulation (slot_modulation),
+    .slot_erased     (slot_erased),
     .spa_en          (spa_en),
     .spa_addr        (spa_addr),
     .spa_wdata       (spa_wdata),
