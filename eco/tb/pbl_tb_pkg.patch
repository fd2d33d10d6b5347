--- a/tb/pbl_tb_pkg.sv
+++ b/tb/pbl_tb_pkg.sv
@@ -35,6 +35,15 @@
     bit [23:0] data;
   endclass
 
+  // A hang time written while a receive window is open. The sample that first takes it is known only to within
+  // low..high, because the lane words cross into the core clock.
+  class HangWrite;
+    int value;
+    int low;
+    int high;
+    int first;
+  endclass
+
   // One receive window as the partition numbers it
   class RxWindow;
     LaneBurst burst;
@@ -50,20 +59,39 @@
     int thr_on = 'h30;
     int thr_off = 'h18;
     bit bypass = 0;
+    int hang = 0;
+    HangWrite hang_writes[$];
     BlankerResult blanker;
     bit closed = 0;
 
+    function void hang_samples(input int count, output int values[]);
+      values = new[count];
+      foreach (values[n]) values[n] = hang;
+      foreach (hang_writes[w])
+        for (int n = (hang_writes[w].first > 0) ? hang_writes[w].first : 0; n < count; n++)
+          values[n] = hang_writes[w].value;
+    endfunction
+
     function void analyze();
       int count = length;
       int sample_i[];
       int sample_q[];
+      int hang_at[];
       sample_i = new[count];
       sample_q = new[count];
       for (int n = 0; n < count; n++) begin
         sample_i[n] = burst.sample_i[base + n];
         sample_q[n] = burst.sample_q[base + n];
       end
-      blanker = Model::blank_window(sample_i, sample_q, count, thr_on, thr_off, bypass);
+      hang_samples(count, hang_at);
+      blanker = Model::blank_window(sample_i, sample_q, count, thr_on, thr_off, bypass, hang_at);
+    endfunction
+
+    function int erasures(int p);
+      int count = 0;
+      if (blanker == null) return 0;
+      for (int n = p; n < p + POINTS && n < blanker.weight.size(); n++) if (n >= 0 && blanker.weight[n] == 0) count++;
+      return count;
     endfunction
 
     function int raw_i(int n);
@@ -91,6 +119,7 @@
     real first_valid_ns;
     bit seen_drop;
     bit overrun;
+    int erased;            // samples of the window with weight 0
   endclass
 
   // STIMULUS
@@ -181,6 +210,15 @@
       end
     endfunction
 
+    // One pulse of a strong tone, `width` samples from `start`
+    static function void add_pulse(LaneBurst burst, int start, int width, int amplitude = 1500);
+      real step = random_real(0.2, 1.2);
+      for (int j = 0; j < width && start + j < burst.sample_i.size(); j++) begin
+        burst.sample_i[start + j] = clip12(burst.sample_i[start + j] + round_real(amplitude * $cos(step * j)));
+        burst.sample_q[start + j] = clip12(burst.sample_q[start + j] + round_real(amplitude * $sin(step * j)));
+      end
+    endfunction
+
     // Radar-like train: pulses of 4 to 12 samples of a strong tone
     static function void add_radar(LaneBurst burst, int start, int count, int spacing);
       int width = random_int(4, 12);
