diff --git a/constraints/ddc_top/func.sdc b/constraints/ddc_top/func.sdc
index 0c1da6d..8acae43 100644
--- a/constraints/ddc_top/func.sdc
+++ b/constraints/ddc_top/func.sdc
@@ -70,8 +70,8 @@ set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
 # The SRAM has a typical view only.
-set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
-set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
+set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
+set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
 
 # ---------------------------------------------------------------------------
 # Drivers and loads
diff --git a/constraints/ddc_top/shift.sdc b/constraints/ddc_top/shift.sdc
index d139014..bcdb225 100644
--- a/constraints/ddc_top/shift.sdc
+++ b/constraints/ddc_top/shift.sdc
@@ -42,8 +42,8 @@ set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
 # The SRAM has a typical view only.
-set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
-set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
+set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
+set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
 
 # ---------------------------------------------------------------------------
 # Drivers and loads
