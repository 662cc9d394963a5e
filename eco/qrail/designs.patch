diff --git a/designs/ddc_band.json b/designs/ddc_band.json
index 1dafb41..9e87cf1 100644
--- a/designs/ddc_band.json
+++ b/designs/ddc_band.json
@@ -63,7 +63,7 @@
       "+test=registers",
       "+test=reset_phase",
       "+test=nco_carry",
-      "+test=qinv"
+      "+test=qinv_qrail"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/ddc_top.json b/designs/ddc_top.json
index 75d32f1..5e809cd 100644
--- a/designs/ddc_top.json
+++ b/designs/ddc_top.json
@@ -74,7 +74,7 @@
       "+test=registers",
       "+test=reset_phase",
       "+test=nco_carry",
-      "+test=qinv"
+      "+test=qinv_qrail"
     ],
     "timescale": "1ns/1ps"
   },
