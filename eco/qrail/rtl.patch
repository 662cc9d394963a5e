diff --git a/rtl/band/band_clocks.sv b/rtl/band/band_clocks.sv
index 442c903..6d6015a 100644
--- a/rtl/band/band_clocks.sv
+++ b/rtl/band/band_clocks.sv
@@ -22,7 +22,8 @@ module band_clocks (
   output logic       frame_valid,
   output logic       frame_start,
   output logic       slip,
-  output logic       divider_slipped
+  output logic       divider_slipped,
+  output logic       req_enable
 );
 
   // ------------------------------------------------------------------------
@@ -214,7 +215,6 @@ module band_clocks (
   // ------------------------------------------------------------------------
 
   logic mac_enable;
-  logic req_enable;
 
   // Enables for the next clk_q edge, loaded at odd steps while clk_q is low.
   // The multiply-accumulate of frame s runs from the edge that begins phase 0
diff --git a/rtl/band/band_regs.sv b/rtl/band/band_regs.sv
index 9959d60..c5e1e5c 100644
--- a/rtl/band/band_regs.sv
+++ b/rtl/band/band_regs.sv
@@ -14,6 +14,8 @@ module band_regs (
   input  logic        armed,
   input  logic [17:0] threshold,
   input  logic        slip,
+  input  logic        rail,
+  input  logic        rail_step,
   output logic        blank,
   output logic        qinv,
   output logic [31:0] freq_pending,
@@ -59,6 +61,7 @@ module band_regs (
   // ------------------------------------------------------------------------
 
   logic slip_flag;
+  logic rail_flag;
   logic write_ctrl;
   logic write_freq;
   logic write_qwin;
@@ -236,6 +239,18 @@ module band_regs (
     end
   end
 
+  // QRAIL sets once for each clk_req edge that stepped T. A clamp reported
+  // in the cycle of a clearing write keeps the bit set, as for slip.
+  always_ff @(posedge clk_fs) begin
+    if (!rst_n) begin
+      rail_flag <= 1'b0;
+    end else if (rail && rail_step) begin
+      rail_flag <= 1'b1;
+    end else if (we_port && addr_port == ADDR_STATUS && wdata_port[1]) begin
+      rail_flag <= 1'b0;
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Read-back
   // ------------------------------------------------------------------------
@@ -253,7 +268,7 @@ module band_regs (
       ADDR_QSTEP:     read_value = {24'd0, qstep};
       ADDR_QTHR_INIT: read_value = {14'd0, qthr_init};
       ADDR_QTHR:      read_value = {14'd0, threshold};
-      ADDR_STATUS:    read_value = {31'd0, slip_flag};
+      ADDR_STATUS:    read_value = {30'd0, rail_flag, slip_flag};
       default:        read_value = 32'd0;
     endcase
   end
diff --git a/rtl/band/ddc_band.sv b/rtl/band/ddc_band.sv
index 42d7234..f31adb9 100644
--- a/rtl/band/ddc_band.sv
+++ b/rtl/band/ddc_band.sv
@@ -47,6 +47,7 @@ module ddc_band #(
   logic       frame_start;
   logic       slip;
   logic       divtest;
+  logic       req_enable;
 
   // Named for the top level's assertions
   logic [1:0] phase;
@@ -74,9 +75,17 @@ module ddc_band #(
     .frame_valid     (frame_valid),
     .frame_start     (frame_start),
     .slip            (slip),
-    .divider_slipped (divider_slipped)
+    .divider_slipped (divider_slipped),
+    .req_enable      (req_enable)
   );
 
+  // The clk_fs edge after a clk_req edge that stepped T. req_enable is high
+  // only at counts 1 to 4, and that edge steps the counter to 4.
+  logic rail;
+  logic rail_step;
+
+  assign rail_step = req_enable && count[2];
+
   // ------------------------------------------------------------------------
   // Registers
   // ------------------------------------------------------------------------
@@ -105,6 +114,8 @@ module ddc_band #(
     .armed         (armed),
     .threshold     (threshold),
     .slip          (slip),
+    .rail          (rail),
+    .rail_step     (rail_step),
     .blank         (blank),
     .qinv          (qinv),
     .freq_pending  (freq_pending),
@@ -261,7 +272,8 @@ module ddc_band #(
     .qinv         (qinv),
     .threshold    (threshold),
     .out_iq       (out_iq),
-    .out_valid    (out_valid)
+    .out_valid    (out_valid),
+    .rail         (rail)
   );
 
 endmodule
diff --git a/rtl/band/requantizer.sv b/rtl/band/requantizer.sv
index 1d174cc..26a89af 100644
--- a/rtl/band/requantizer.sv
+++ b/rtl/band/requantizer.sv
@@ -21,7 +21,8 @@ module requantizer (
   input  logic               qinv,
   output logic [17:0]        threshold,
   output logic [3:0]         out_iq,
-  output logic               out_valid
+  output logic               out_valid,
+  output logic               rail
 );
 
   // ------------------------------------------------------------------------
@@ -152,6 +153,21 @@ module requantizer (
     nibble <= {z_i[18], bit_i, z_q[18], bit_q};
   end
 
+  // ------------------------------------------------------------------------
+  // Rail flag
+  // ------------------------------------------------------------------------
+
+  // Set by a window end whose step is clamped at a bound of T's range. It
+  // is taken on clk_req with the step, because the clamp ends the loop's
+  // longest cone and a clk_fs capture of it would have about 160 ps less.
+  logic clamped;
+
+  assign clamped = ((count_sum > target) && raised[18]) || ((count_sum < target) && lowered[18]);
+
+  always_ff @(posedge clk_req) begin
+    rail <= rst_n && window_last && clamped;
+  end
+
   // ------------------------------------------------------------------------
   // Output port register, loaded at the edge that begins phase 3
   // ------------------------------------------------------------------------
