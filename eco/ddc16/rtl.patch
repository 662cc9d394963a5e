diff --git a/rtl/band/ddc_band.sv b/rtl/band/ddc16_band.sv
similarity index 98%
rename from rtl/band/ddc_band.sv
rename to rtl/band/ddc16_band.sv
index f31adb9..8f1608e 100644
--- a/rtl/band/ddc_band.sv
+++ b/rtl/band/ddc16_band.sv
@@ -1,9 +1,9 @@
 // ===========================================================================
-// ddc_band.sv : band partition, one channel from samples to lane nibble
+// ddc16_band.sv : 16-tap band partition, one channel to lane nibble
 // ===========================================================================
 
-module ddc_band #(
-  parameter int TAPS = 32
+module ddc16_band #(
+  parameter int TAPS = 16
 ) (
   input  logic         clk_fs,
   input  logic         rst_n,
@@ -18,7 +18,7 @@ module ddc_band #(
   input  logic [5:0]   bus_addr,
   input  logic [31:0]  bus_wdata,
   output logic [31:0]  bus_rdata,
-  input  logic [127:0] coef_data,
+  input  logic [63:0]  coef_data,
   output logic [3:0]   out_iq,
   output logic         out_valid,
   input  logic         test_mode,
diff --git a/rtl/band/polyphase.sv b/rtl/band/polyphase.sv
index 874e9af..ac9d835 100644
--- a/rtl/band/polyphase.sv
+++ b/rtl/band/polyphase.sv
@@ -8,7 +8,7 @@ module polyphase #(
   input  logic               clk_q,
   input  logic               clk_mac,
   input  logic [1:0]         ending_phase,
-  input  logic [127:0]       coef_data,
+  input  logic [4*TAPS-1:0]  coef_data,
   input  logic signed [12:0] y_even_i,
   input  logic signed [12:0] y_even_q,
   input  logic signed [12:0] y_odd_i,
diff --git a/rtl/top/coef_access.sv b/rtl/top/coef_access.sv
index e2fe758..c6ff2d3 100644
--- a/rtl/top/coef_access.sv
+++ b/rtl/top/coef_access.sv
@@ -2,7 +2,9 @@
 // coef_access.sv : staging registers and SRAM row command
 // ===========================================================================
 
-module coef_access (
+module coef_access #(
+  parameter int ROW_BITS = 128
+) (
   input  logic              clk_cfg,
   input  logic              port_reset,
   input  logic              scan_en,
@@ -18,7 +20,7 @@ module coef_access (
   input  logic              clk_q,
   input  logic              divided_reset,
   input  logic [3:0]        run,
-  input  logic [3:0][127:0] ram_read_data,
+  input  logic [3:0][ROW_BITS-1:0] ram_read_data,
   output logic [3:0]        access_enable,
   output logic              access_write,
   output logic [7:0]        access_row
@@ -186,8 +188,13 @@ module coef_access (
   end
 
   // Held stable while the acknowledge is high. No reset, so the gates open
-  // on the read alone, one for every 16 bits.
-  for (genvar slice = 0; slice < 8; slice++) begin : g_read_hold
+  // on the read alone, one for every 16 bits. Staging words past the row
+  // read 0 after a row read.
+  if (ROW_BITS < 128) begin : g_read_zero
+    assign read_hold[127:ROW_BITS] = '0;
+  end
+
+  for (genvar slice = 0; slice < ROW_BITS / 16; slice++) begin : g_read_hold
     logic clk_read_hold_gated;
 
     clock_gate u_cg_read_hold (
diff --git a/rtl/top/coef_ram.sv b/rtl/top/ddc16_coef_ram.sv
similarity index 81%
rename from rtl/top/coef_ram.sv
rename to rtl/top/ddc16_coef_ram.sv
index 60397cb..7e2f741 100644
--- a/rtl/top/coef_ram.sv
+++ b/rtl/top/ddc16_coef_ram.sv
@@ -1,16 +1,16 @@
 // ===========================================================================
-// coef_ram.sv : polyphase tap SRAM with shared port
+// ddc16_coef_ram.sv : 64-bit polyphase tap SRAM with shared port
 // ===========================================================================
 
-module coef_ram (
+module ddc16_coef_ram (
   input  logic         clk,
   input  logic         sequence_enable,
   input  logic [7:0]   sequence_row,
   input  logic         access_enable,
   input  logic         access_write,
   input  logic [7:0]   access_row,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
+  input  logic [63:0]  write_data,
+  output logic [63:0]  read_data
 );
 
   logic [7:0] row;
@@ -21,7 +21,7 @@ module coef_ram (
   assign chip_enable  = access_enable || sequence_enable;
   assign write_enable = access_enable && access_write;
 
-  fakeram_256x128 u_sram (
+  fakeram_256x64 u_sram (
     .rd_out  (read_data),
     .addr_in (row),
     .we_in   (write_enable),
diff --git a/rtl/top/ddc_top.sv b/rtl/top/ddc16_top.sv
similarity index 96%
rename from rtl/top/ddc_top.sv
rename to rtl/top/ddc16_top.sv
index db2de0b..999b478 100644
--- a/rtl/top/ddc_top.sv
+++ b/rtl/top/ddc16_top.sv
@@ -1,8 +1,8 @@
 // ===========================================================================
-// ddc_top.sv : four-band channelizer top level
+// ddc16_top.sv : four-band 16-tap channelizer top level
 // ===========================================================================
 
-module ddc_top (
+module ddc16_top (
   input  logic        clk_fs,
   input  logic        rst_fs_n,
   input  logic [7:0]  adc_data0,
@@ -212,7 +212,9 @@ module ddc_top (
     .command_value    (command_value)
   );
 
-  reg_bridge u_reg_bridge (
+  reg_bridge #(
+    .ID (32'h4B44_3136)
+  ) u_reg_bridge (
     .clk_cfg             (clk_cfg_core),
     .port_reset          (port_reset),
     .scan_en             (scan_en),
@@ -260,9 +262,11 @@ module ddc_top (
   logic [7:0]        access_row;
   logic [3:0]        sequence_enable;
   logic [3:0][7:0]   sequence_row;
-  logic [3:0][127:0] coef_data;
+  logic [3:0][63:0]  coef_data;
 
-  coef_access u_coef_access (
+  coef_access #(
+    .ROW_BITS (64)
+  ) u_coef_access (
     .clk_cfg         (clk_cfg_core),
     .port_reset      (port_reset),
     .scan_en         (scan_en),
@@ -295,47 +299,47 @@ module ddc_top (
     .sequence_row    (sequence_row)
   );
 
-  coef_ram u_coef_ram_l1 (
+  ddc16_coef_ram u_coef_ram_l1 (
     .clk             (clk_q),
     .sequence_enable (sequence_enable[0]),
     .sequence_row    (sequence_row[0]),
     .access_enable   (access_enable[0]),
     .access_write    (access_write),
     .access_row      (access_row),
-    .write_data      (staging),
+    .write_data      (staging[63:0]),
     .read_data       (coef_data[0])
   );
 
-  coef_ram u_coef_ram_l2 (
+  ddc16_coef_ram u_coef_ram_l2 (
     .clk             (clk_q),
     .sequence_enable (sequence_enable[1]),
     .sequence_row    (sequence_row[1]),
     .access_enable   (access_enable[1]),
     .access_write    (access_write),
     .access_row      (access_row),
-    .write_data      (staging),
+    .write_data      (staging[63:0]),
     .read_data       (coef_data[1])
   );
 
-  coef_ram u_coef_ram_l5 (
+  ddc16_coef_ram u_coef_ram_l5 (
     .clk             (clk_q),
     .sequence_enable (sequence_enable[2]),
     .sequence_row    (sequence_row[2]),
     .access_enable   (access_enable[2]),
     .access_write    (access_write),
     .access_row      (access_row),
-    .write_data      (staging),
+    .write_data      (staging[63:0]),
     .read_data       (coef_data[2])
   );
 
-  coef_ram u_coef_ram_e6 (
+  ddc16_coef_ram u_coef_ram_e6 (
     .clk             (clk_q),
     .sequence_enable (sequence_enable[3]),
     .sequence_row    (sequence_row[3]),
     .access_enable   (access_enable[3]),
     .access_write    (access_write),
     .access_row      (access_row),
-    .write_data      (staging),
+    .write_data      (staging[63:0]),
     .read_data       (coef_data[3])
   );
 
@@ -347,7 +351,7 @@ module ddc_top (
   logic [3:0]      band_out_valid;
   logic [3:0][1:0] band_scan_out;
 
-  ddc_band u_band_l1 (
+  ddc16_band u_band_l1 (
     .clk_fs    (clk_fs),
     .rst_n     (band_rst_n[0]),
     .sync      (band_sync[0]),
@@ -370,7 +374,7 @@ module ddc_top (
     .scan_out  (band_scan_out[0])
   );
 
-  ddc_band u_band_l2 (
+  ddc16_band u_band_l2 (
     .clk_fs    (clk_fs),
     .rst_n     (band_rst_n[1]),
     .sync      (band_sync[1]),
@@ -393,7 +397,7 @@ module ddc_top (
     .scan_out  (band_scan_out[1])
   );
 
-  ddc_band u_band_l5 (
+  ddc16_band u_band_l5 (
     .clk_fs    (clk_fs),
     .rst_n     (band_rst_n[2]),
     .sync      (band_sync[2]),
@@ -416,7 +420,7 @@ module ddc_top (
     .scan_out  (band_scan_out[2])
   );
 
-  ddc_band u_band_e6 (
+  ddc16_band u_band_e6 (
     .clk_fs    (clk_fs),
     .rst_n     (band_rst_n[3]),
     .sync      (band_sync[3]),
diff --git a/rtl/top/reg_bridge.sv b/rtl/top/reg_bridge.sv
index 0a3842a..5b2d027 100644
--- a/rtl/top/reg_bridge.sv
+++ b/rtl/top/reg_bridge.sv
@@ -2,7 +2,9 @@
 // reg_bridge.sv : register handshake to clk_fs, top registers, band bus
 // ===========================================================================
 
-module reg_bridge (
+module reg_bridge #(
+  parameter logic [31:0] ID = 32'h4B44_4443
+) (
   input  logic              clk_cfg,
   input  logic              port_reset,
   input  logic              scan_en,
@@ -413,7 +415,7 @@ module reg_bridge (
   always_comb begin
     top_value = '0;
     case (held_address[4:0])
-      5'h00: top_value = 32'h4B44_4443;
+      5'h00: top_value = ID;
       5'h01: top_value = {28'd0, run};
       5'h02: top_value = {2'd0, set[3], 2'd0, set[2], 2'd0, set[1], 2'd0, set[0]};
       5'h03: top_value = {24'd0, lane_select};
