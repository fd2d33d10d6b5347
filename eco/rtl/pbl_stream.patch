--- a/rtl/pbl_stream.sv
+++ b/rtl/pbl_stream.sv
@@ -131,7 +131,7 @@
   logic        step_valid, step_sample, step_start, step_last, step_h;
   logic [23:0] step_data;
   logic        pulse_seen, receiving;
-  logic [7:0]  thr_on, thr_off;
+  logic [7:0]  thr_on, thr_off, hang;
   logic [7:0]  rx_base;
 
   pbl_detect u_detect (
@@ -142,6 +142,7 @@
     .smp_user     (smp_user),
     .thr_on       (thr_on),
     .thr_off      (thr_off),
+    .hang         (hang),
     .trail_en     (trail_en),
     .trail_addr   (trail_addr),
     .trail_sample (sample_a_rdata[23:0]),
@@ -249,6 +250,7 @@
     .bypass            (bypass),
     .thr_on            (thr_on),
     .thr_off           (thr_off),
+    .hang              (hang),
     .pulse_seen        (pulse_event),
     .blank_dropped     (dropped_event),
     .blank_lost        (lost_event),
