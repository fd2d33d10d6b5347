Release 1.4: the backpressure run's last STATUS read keeps PULSE, which the run's pulses set and clearing LOST leaves.

--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -294,7 +294,7 @@
   reg_read_word(stream_reg(0, STATUS), status);
   if (!status[8]) fail("stream 0: LOST clear after the loss");
   reg_write_word(stream_reg(0, STATUS), 32'h100);
-  reg_expect(stream_reg(0, STATUS), 32'h0, "STATUS[0] after clearing LOST");
+  reg_expect(stream_reg(0, STATUS), 32'h200, "STATUS[0] after clearing LOST, PULSE kept");
   check_counters();
 endtask
 
