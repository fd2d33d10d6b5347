--- a/rtl/pbl_ctl.sv
+++ b/rtl/pbl_ctl.sv
@@ -79,13 +79,12 @@
     set_error   = 1'b0;
     set_dropped = 1'b0;
     if (beat_header) begin
-      set_error   = set_state == SET_LOAD;
+      set_error   = set_state != SET_IDLE;
       set_dropped = in_flight;
     end else if (beat_word) begin
       case (set_state)
-        SET_LOAD: set_error = ctl_last != (word == 6'd63);
         SET_IDLE: set_error = 1'b1;
-        default:  set_error = 1'b0;
+        default:  set_error = ctl_last != (word == 6'd63);
       endcase
     end
   end
@@ -98,11 +97,11 @@
       set_number <= '0;
     end else begin
       if (beat_header) begin
+        word <= '0;
         if (in_flight) begin
           set_state <= SET_SKIP;
         end else begin
           set_state  <= SET_LOAD;
-          word       <= '0;
           set_valid  <= 1'b0;
           set_number <= ctl_data[7:0];
         end
