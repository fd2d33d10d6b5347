--- a/tb/pbl_model_pkg.sv
+++ b/tb/pbl_model_pkg.sv
@@ -226,12 +226,16 @@
     endfunction
 
     // DETECTOR AND BLANKER
+    // hang[n] is the hang time in force when sample n is processed. A pulse stays on for hang samples after the
+    // last sample that passed its test.
     static function BlankerResult blank_window(input int sample_i[], input int sample_q[], input int count,
-                                               input int thr_on, input int thr_off, input bit bypass);
+                                               input int thr_on, input int thr_off, input bit bypass,
+                                               input int hang[]);
       BlankerResult result = new;
       longint power[];
       longint short_sum = 0;
       longint long_sum = 0;
+      int since_pass = 255;
 
       power = new[count];
       result.weight = new[count];
@@ -239,14 +243,18 @@
       result.pulse_count = 0;
 
       for (int n = 0; n < count; n++) begin
+        bit pass;
         power[n] = (longint'(sample_i[n]) * sample_i[n] + longint'(sample_q[n]) * sample_q[n]) >> 8;
         short_sum += power[n];
         long_sum += power[n];
         if (n >= 8) short_sum -= power[n - 8];
         if (n >= 64) long_sum -= power[n - 64];
+        if (n == 0 || !result.pulse[n - 1]) pass = (128 * short_sum > thr_on * long_sum);
+        else pass = !(128 * short_sum <= thr_off * long_sum);
         if (n < 63) result.pulse[n] = 0;
-        else if (!result.pulse[n - 1]) result.pulse[n] = (128 * short_sum > thr_on * long_sum);
-        else result.pulse[n] = !(128 * short_sum <= thr_off * long_sum);
+        else if (!result.pulse[n - 1]) result.pulse[n] = pass;
+        else result.pulse[n] = pass || (since_pass < hang[n]);
+        since_pass = pass ? 0 : (since_pass < 255) ? since_pass + 1 : 255;
         if (result.pulse[n] && (n == 0 || !result.pulse[n - 1])) result.pulse_count++;
       end
 
@@ -268,6 +276,9 @@
       frame_t y_re, y_im, f_re, f_im, s_re, s_im, x_re, x_im;
       int m_re = levels_re(modulation);
       int m_im = levels_im(modulation);
+      bit erased = 1;
+
+      for (int n = 0; n < POINTS; n++) if (weight[n] != 0) erased = 0;
 
       for (int n = 0; n < POINTS; n++) begin
         y_re[n] = refill(raw_i[n], weight[n], 0);
@@ -297,7 +308,8 @@
         equalize(f_re[k], f_im[k], channel.g_re[k], channel.g_im[k], result.z_re[k], result.z_im[k]);
         slice_axis(result.z_re[k], m_re, result.index_re[k], d_re);
         slice_axis(result.z_im[k], m_im, result.index_im[k], d_im);
-        result.rel[k] = reliability(result.z_re[k], result.z_im[k], d_re, d_im);
+        // A window with no sample left has nothing to rebuild from, so none of its decisions can be trusted.
+        result.rel[k] = erased ? 0 : reliability(result.z_re[k], result.z_im[k], d_re, d_im);
       end
       return result;
     endfunction
