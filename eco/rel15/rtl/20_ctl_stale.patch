--- a/rtl/pbl_ctl.sv
+++ b/rtl/pbl_ctl.sv
@@ -134,9 +134,10 @@
   // the receive window open at the write side when it arrives, or else to the
   // next one (future). Its address is taken from rx_base on arrival, since
   // between windows rx_base already holds the next window's first address.
-  // Drop, ready and overwritten flags are sticky once set. Staleness is still
-  // judged after the bound window has ended, against the count of whichever
-  // window is current, so a waiting head cannot block the queue for good.
+  // Drop, ready and overwritten flags are sticky once set. Staleness is
+  // judged on n_written in the bound window and, once that has ended, on the
+  // write of sample p+99 into the sample memory, whose address runs on across
+  // windows.
   logic        entry_valid  [DEPTH];
   logic [15:0] entry_p      [DEPTH];
   logic [7:0]  entry_tag    [DEPTH];
@@ -145,7 +146,7 @@
   logic        entry_ended  [DEPTH];
   logic        entry_drop   [DEPTH];
   logic        entry_ready  [DEPTH];
-  logic        entry_stale  [DEPTH];      // compares against n_written, one cycle old
+  logic        entry_stale  [DEPTH];      // one cycle old
   logic        entry_full   [DEPTH];
   logic [7:0]  entry_address [DEPTH];     // sample memory address of p
   logic        entry_overwritten [DEPTH];
@@ -162,11 +163,12 @@
   logic [3:0]  count;
   logic        pop, push, queue_full;
   logic [3:0]  slot;
-  logic [7:0]  sma_follow;
+  logic [7:0]  sma_follow, sma_behind;
 
   // A ready entry is marked overwritten by the write to the address just
   // before its own, which is the 256th write from sample p on.
   assign sma_follow = sma_addr + 8'd1;
+  assign sma_behind = sma_addr - 8'd99;
 
   // The blanker raises rx_end two cycles after the last n_written change,
   // so the registered compares are up to date when it arrives.
@@ -175,7 +177,8 @@
       logic [15:0] behind;
       logic        waiting, current;
       behind       = n_written - entry_p[i];
-      stale_now[i] = !behind[15] && behind >= 16'd100;
+      stale_now[i] = entry_ended[i] ? sma_write && sma_behind == entry_address[i]
+                                    : !behind[15] && behind >= 16'd100;
       full_now[i]  = !behind[15] && behind >= 16'd64;
       waiting      = entry_valid[i] && !entry_future[i];
       current      = waiting && !entry_ended[i];
