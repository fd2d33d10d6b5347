--- a/rtl/pbl_blank.sv
+++ b/rtl/pbl_blank.sv
@@ -159,43 +159,45 @@
 
   // OUTPUT BUFFER AND FILLERS
   // A sample that finds the buffer full, or arrives while fillers are owed,
-  // becomes an owed filler. Only one owed TLAST is tracked, by its position
-  // among the owed fillers.
-  logic        fifo_push, fifo_empty, fifo_full;
-  logic [30:0] fifo_head, fifo_data;
-  logic [7:0]  owed;
-  logic        owed_last;
-  logic [7:0]  owed_last_at;
-  logic        send_filler, replace, last_free;
+  // becomes an owed filler and keeps its TLAST in a ring of one bit per owed
+  // filler. A lost sample's TLAST goes to the newest owed filler, so that its
+  // receive window still ends on the last beat it sends.
+  logic         fifo_push, fifo_empty, fifo_full;
+  logic [30:0]  fifo_head, fifo_data;
+  logic [7:0]   owed;
+  logic [7:0]   owed_head;            // ring place of the next filler sent
+  logic [7:0]   owed_tail;            // ring place of the next filler owed
+  logic [255:0] owed_last;
+  logic         send_filler, replace, owe, lose;
 
   assign send_filler = owed != '0 && !fifo_full;
   assign replace     = beat_valid && (owed != '0 || fifo_full);
-  assign last_free   = !owed_last || (send_filler && owed_last_at == '0);
+  assign owe         = replace && owed != 8'd255;
+  assign lose        = replace && owed == 8'd255;
+  assign owed_tail   = owed_head + owed;
   assign fifo_push   = send_filler || (beat_valid && !replace);
-  assign fifo_data   = send_filler ? {owed_last && owed_last_at == '0, FILLER} : {beat_last, beat_data};
+  assign fifo_data   = send_filler ? {owed_last[owed_head], FILLER} : {beat_last, beat_data};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      owed         <= '0;
-      owed_last    <= 1'b0;
-      owed_last_at <= '0;
-      dropped      <= 1'b0;
-      lost         <= 1'b0;
+      owed      <= '0;
+      owed_head <= '0;
+      dropped   <= 1'b0;
+      lost      <= 1'b0;
     end else begin
       dropped <= replace;
-      lost    <= replace && owed == 8'd255;
-      owed    <= owed + 8'(replace && owed != 8'd255) - 8'(send_filler);
-      if (send_filler && owed_last) begin
-        owed_last    <= owed_last_at != '0;
-        owed_last_at <= owed_last_at - 8'd1;
-      end
-      if (replace && beat_last && owed != 8'd255 && last_free) begin
-        owed_last    <= 1'b1;
-        owed_last_at <= owed - 8'(send_filler);
-      end
+      lost    <= lose;
+      owed    <= owed + 8'(owe) - 8'(send_filler);
+      if (send_filler) owed_head <= owed_head + 8'd1;
     end
   end
 
+  // Ring bits are written before they are read, so they need no reset.
+  always_ff @(posedge clk) begin
+    if (owe) owed_last[owed_tail] <= beat_last;
+    if (lose && beat_last) owed_last[owed_tail - 8'd1] <= 1'b1;
+  end
+
   pbl_reg_fifo #(.WIDTH(31), .DEPTH(BUFFER_DEPTH)) u_output (
     .clk       (clk),
     .rst_n     (rst_n),
