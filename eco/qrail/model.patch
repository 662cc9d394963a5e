diff --git a/model/ddc_model_pkg.sv b/model/ddc_model_pkg.sv
index 171eaaa..11cca58 100644
--- a/model/ddc_model_pkg.sv
+++ b/model/ddc_model_pkg.sv
@@ -374,6 +374,7 @@ package ddc_model_pkg;
     int         window;
     int         target;
     int         step;
+    bit         clamped;
 
     function void start(quant_cfg_t cfg_in);
       cfg       = cfg_in;
@@ -403,9 +404,17 @@ package ddc_model_pkg;
       bit_q = int'(mag_q) >= threshold;
       count += bit_i + bit_q;
       done++;
+
+      // Step at the window's end; clamped sets STATUS.QRAIL
+      clamped = 1'b0;
       if (done == window) begin
-        if (count > target)      threshold = (threshold + step > 262143) ? 262143 : threshold + step;
-        else if (count < target) threshold = (threshold - step < 0) ? 0 : threshold - step;
+        if (count > target) begin
+          clamped   = threshold + step > 262143;
+          threshold = clamped ? 262143 : threshold + step;
+        end else if (count < target) begin
+          clamped   = threshold - step < 0;
+          threshold = clamped ? 0 : threshold - step;
+        end
         open_window();
       end
       return {z_i < 0, bit_i, z_q < 0, bit_q};
