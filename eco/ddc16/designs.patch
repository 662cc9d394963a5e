diff --git a/designs/ddc_band.json b/designs/ddc16_band.json
similarity index 92%
rename from designs/ddc_band.json
rename to designs/ddc16_band.json
index 9e87cf1..7a5c831 100644
--- a/designs/ddc_band.json
+++ b/designs/ddc16_band.json
@@ -1,5 +1,5 @@
 {
-  "top": "ddc_band",
+  "top": "ddc16_band",
   "files": [
     "rtl/common/clock_gate.sv",
     "rtl/common/clock_mux.sv",
@@ -14,7 +14,7 @@
     "rtl/band/halfband_h.sv",
     "rtl/band/polyphase.sv",
     "rtl/band/requantizer.sv",
-    "rtl/band/ddc_band.sv"
+    "rtl/band/ddc16_band.sv"
   ],
   "inc": [],
   "clocks": [
@@ -36,9 +36,9 @@
       "rtl/top/agc_wideband.sv",
       "rtl/top/att_output.sv",
       "rtl/top/coef_access.sv",
-      "rtl/top/coef_ram.sv",
+      "rtl/top/ddc16_coef_ram.sv",
       "rtl/top/coef_sequencer.sv",
-      "rtl/top/ddc_top.sv",
+      "rtl/top/ddc16_top.sv",
       "rtl/top/output_mux.sv",
       "rtl/top/reg_bridge.sv",
       "rtl/top/reg_port.sv",
@@ -48,6 +48,7 @@
       "tb/ddc_tb.sv"
     ],
     "inc": [],
+    "defines": ["DDC16"],
     "data": [],
     "seconds": 10,
     "instance": "dut.u_band_l1",
diff --git a/designs/ddc_top.json b/designs/ddc16_top.json
similarity index 91%
rename from designs/ddc_top.json
rename to designs/ddc16_top.json
index 5e809cd..65f5723 100644
--- a/designs/ddc_top.json
+++ b/designs/ddc16_top.json
@@ -1,5 +1,5 @@
 {
-  "top": "ddc_top",
+  "top": "ddc16_top",
   "files": [
     "rtl/common/clock_gate.sv",
     "rtl/common/clock_mux.sv",
@@ -7,7 +7,7 @@
     "rtl/common/sync_cell.sv",
     "rtl/band/band_clocks.sv",
     "rtl/band/band_regs.sv",
-    "rtl/band/ddc_band.sv",
+    "rtl/band/ddc16_band.sv",
     "rtl/band/halfband_fs.sv",
     "rtl/band/halfband_h.sv",
     "rtl/band/mixer.sv",
@@ -19,9 +19,9 @@
     "rtl/top/agc_wideband.sv",
     "rtl/top/att_output.sv",
     "rtl/top/coef_access.sv",
-    "rtl/top/coef_ram.sv",
+    "rtl/top/ddc16_coef_ram.sv",
     "rtl/top/coef_sequencer.sv",
-    "rtl/top/ddc_top.sv",
+    "rtl/top/ddc16_top.sv",
     "rtl/top/output_mux.sv",
     "rtl/top/reg_bridge.sv",
     "rtl/top/reg_port.sv",
@@ -60,6 +60,7 @@
       "tb/ddc_tb.sv"
     ],
     "inc": [],
+    "defines": ["DDC16"],
     "data": [],
     "seconds": 10,
     "plusargs": [
@@ -81,8 +82,8 @@
   "spec": "doc/spec.rst",
   "model": "model/ddc_model_pkg.sv",
   "macros": [
-    "ddc_band",
-    "fakeram_256x128"
+    "ddc16_band",
+    "fakeram_256x64"
   ],
   "platform": "asap7",
   "flow": {
