--- a/rtl/pbl_recon_refill.sv
+++ b/rtl/pbl_recon_refill.sv
@@ -19,6 +19,7 @@
   output logic signed [FFT_WIDTH-1:0] fft_in_re,
   output logic signed [FFT_WIDTH-1:0] fft_in_im,
   output logic        [TAG_WIDTH-1:0] fft_in_tag,
+  output logic        [3:0]           slot_erased,  // every weight of the slot's window is 0
   output logic                        busy
 );
 
@@ -111,6 +112,16 @@
       fft_in_im <= refill(raw_im, x_im_used, gain);
     end
 
+  // ERASED WINDOWS
+  // A window whose weights are all 0 in its first frame keeps no sample to
+  // rebuild from, so its flag forces the slot's reliabilities to 0.
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      slot_erased <= '0;
+    else if (valid_pipe[READ_LATENCY] && tag_pipe[READ_LATENCY][4:2] == 3'd0)
+      slot_erased[tag_pipe[READ_LATENCY][1:0]] <= (start_pipe[READ_LATENCY] || slot_erased[tag_pipe[READ_LATENCY][1:0]])
+                                                  && weight == 4'd0;
+
   assign busy = |valid_pipe || fft_in_valid;
 
 endmodule
