Release 1.4: the frontend unit testbench's STATUS reads after windows with pulses keep PULSE.

--- a/tb/unit/frontend/tb_frontend.sv
+++ b/tb/unit/frontend/tb_frontend.sv
@@ -587,7 +587,7 @@
     cfg_read(6'h06, value);
     if (value != 32'(total_fillers)) fail($sformatf("BLANK_DROPPED %0d, fillers seen %0d", value, total_fillers));
     if (total_fillers == 0) fail("the stalls produced no fillers");
-    expect_reg(6'h02, 32'h0, "STATUS without loss");
+    expect_reg(6'h02, 32'h200, "STATUS without loss");
     cfg_write_reg(6'h06, 32'h0);
     expect_reg(6'h06, 32'h0, "BLANK_DROPPED cleared");
 
@@ -716,7 +716,7 @@
       if (pops[k].tag != 8'(20 + k) || !pops[k].drop) fail($sformatf("queue full entry %0d tag %0d drop %0d", k, pops[k].tag, pops[k].drop));
     end
     expect_reg(6'h04, 32'd12, "WIN_DROPPED after the incomplete windows");
-    expect_reg(6'h02, 32'h0, "STATUS idle");
+    expect_reg(6'h02, 32'h200, "STATUS idle");
 
     // long stall: more than 255 owed fillers loses samples and sets LOST
     ready_mode = 3;
@@ -727,12 +727,12 @@
     ready_mode = 0;
     wait_idle();
     repeat (300) step();
-    expect_reg(6'h02, 32'h100, "STATUS LOST");
+    expect_reg(6'h02, 32'h300, "STATUS LOST");
     cfg_read(6'h06, value);
     if (beats.size() != 8 + 255) fail($sformatf("%0d beats after the long stall, expected 263", beats.size()));
     if (value != 300 - 8) fail($sformatf("BLANK_DROPPED %0d after the long stall, expected 292", value));
     cfg_write_reg(6'h02, 32'h100);
-    expect_reg(6'h02, 32'h0, "LOST cleared");
+    expect_reg(6'h02, 32'h200, "LOST cleared");
     write_words.delete();
     beats.delete();
 
