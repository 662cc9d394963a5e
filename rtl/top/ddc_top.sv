// ===========================================================================
// ddc_top.sv : four-band channelizer top level
// ===========================================================================

module ddc_top (
  input  logic        clk_fs,
  input  logic        rst_fs_n,
  input  logic [7:0]  adc_data0,
  input  logic [7:0]  adc_data1,
  input  logic        adc_ovr,
  output logic [5:0]  att_word,
  output logic        clk_att,
  output logic        lane_clk,
  output logic [3:0]  lane0_iq,
  output logic [3:0]  lane1_iq,
  output logic [3:0]  lane2_iq,
  output logic [3:0]  lane3_iq,
  output logic        lane0_valid,
  output logic        lane1_valid,
  output logic        lane2_valid,
  output logic        lane3_valid,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic       clk_q;
  logic       clk_cfg_core;
  logic [3:0] count;
  logic       divided_load;
  logic [1:0] row_phase;
  logic       capture_reset;
  logic       agc_reset;
  logic       bridge_reset;
  logic       divided_reset;
  logic       sample_busy;
  logic       sample_busy_cfg;
  logic       port_reset;
  logic       window_start;
  logic [1:0] command_pending;
  logic [3:0] band_rst_n;
  logic [3:0] band_sync;
  logic [3:0] band_strobe;
  logic       resync_write;
  logic       strobe_write;

  top_clocks u_top_clocks (
    .clk_fs          (clk_fs),
    .clk_cfg_pin     (clk_cfg),
    .rst_fs_n        (rst_fs_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .resync_write    (resync_write),
    .strobe_write    (strobe_write),
    .clk_q           (clk_q),
    .clk_cfg         (clk_cfg_core),
    .count           (count),
    .divided_load    (divided_load),
    .row_phase       (row_phase),
    .capture_reset   (capture_reset),
    .agc_reset       (agc_reset),
    .bridge_reset    (bridge_reset),
    .divided_reset   (divided_reset),
    .sample_busy     (sample_busy),
    .sample_busy_cfg (sample_busy_cfg),
    .port_reset      (port_reset),
    .window_start    (window_start),
    .command_pending (command_pending),
    .band_rst_n      (band_rst_n),
    .band_sync       (band_sync),
    .band_strobe     (band_strobe)
  );

  // The lane registers and the lane_clk pin share the top clk_q net
  assign lane_clk = clk_q;

  // -------------------------------------------------------------------------
  // Samples
  // -------------------------------------------------------------------------

  logic [7:0]      sample0;
  logic [7:0]      sample1;
  logic            overrange;
  logic [3:0][7:0] band_data0;
  logic [3:0][7:0] band_data1;
  logic [3:0]      band_ovr;

  adc_capture u_adc_capture (
    .clk_fs       (clk_fs),
    .sample_reset (capture_reset),
    .adc_data0    (adc_data0),
    .adc_data1    (adc_data1),
    .adc_ovr      (adc_ovr),
    .sample0      (sample0),
    .sample1      (sample1),
    .overrange    (overrange)
  );

  sample_pipe u_sample_pipe (
    .clk_fs       (clk_fs),
    .sample_reset (capture_reset),
    .sample0      (sample0),
    .sample1      (sample1),
    .overrange    (overrange),
    .band_data0   (band_data0),
    .band_data1   (band_data1),
    .band_ovr     (band_ovr)
  );

  // -------------------------------------------------------------------------
  // Wideband AGC
  // -------------------------------------------------------------------------

  logic             agc_enable;
  logic [5:0]       agc_manual;
  logic [15:0]      agc_window;
  logic [16:0]      agc_target;
  logic [2:0]       agc_upper;
  logic [3:0]       agc_step;
  logic [7:0]       agc_holdoff;
  logic [5:0]       agc_decision;
  logic [7:0][16:0] agc_hist;

  agc_wideband u_agc_wideband (
    .clk_fs        (clk_fs),
    .sample_reset  (agc_reset),
    .scan_en       (scan_en),
    .sample0       (sample0[7:4]),
    .sample1       (sample1[7:4]),
    .overrange     (overrange),
    .window_start  (window_start),
    .enable        (agc_enable),
    .manual        (agc_manual),
    .window_length (agc_window),
    .target        (agc_target),
    .upper         (agc_upper),
    .fast_step     (agc_step),
    .holdoff       (agc_holdoff),
    .word          (agc_decision),
    .histogram     (agc_hist)
  );

  att_output u_att_output (
    .clk_fs       (clk_fs),
    .sample_reset (agc_reset),
    .word         (agc_decision),
    .att_word     (att_word),
    .clk_att      (clk_att)
  );

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  logic              bridge_start;
  logic              bridge_done;
  logic              bridge_error;
  logic              bridge_idle;
  logic [31:0]       bridge_read_data;
  logic [3:0]        staging_write;
  logic              command_start;
  logic              command_done;
  logic              command_error;
  logic              command_idle;
  logic [127:0]      staging;
  logic [16:0]       command_value;
  logic [3:0]        bus_we;
  logic [3:0]        bus_re;
  logic [3:0][5:0]   bus_addr;
  logic [3:0][31:0]  bus_wdata;
  logic [3:0][31:0]  bus_rdata;
  logic [3:0]        band_run;
  logic [3:0]        divided_run;
  logic [3:0][5:0]   divided_set;
  logic [7:0]        divided_lane_select;

  reg_port u_reg_port (
    .clk_cfg          (clk_cfg_core),
    .port_reset       (port_reset),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .sample_busy_cfg  (sample_busy_cfg),
    .bridge_start     (bridge_start),
    .bridge_done      (bridge_done),
    .bridge_error     (bridge_error),
    .bridge_idle      (bridge_idle),
    .bridge_read_data (bridge_read_data),
    .staging_write    (staging_write),
    .command_start    (command_start),
    .command_done     (command_done),
    .command_error    (command_error),
    .command_idle     (command_idle),
    .staging          (staging),
    .command_value    (command_value)
  );

  reg_bridge u_reg_bridge (
    .clk_cfg             (clk_cfg_core),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .sample_busy_cfg     (sample_busy_cfg),
    .start               (bridge_start),
    .write               (cfg_we),
    .address             (cfg_addr[8:0]),
    .write_data          (cfg_wdata),
    .done                (bridge_done),
    .error               (bridge_error),
    .idle                (bridge_idle),
    .read_data           (bridge_read_data),
    .clk_fs              (clk_fs),
    .sample_reset        (bridge_reset),
    .divided_load        (divided_load),
    .command_pending     (command_pending),
    .agc_word            (att_word),
    .agc_hist            (agc_hist),
    .bus_rdata           (bus_rdata),
    .bus_we              (bus_we),
    .bus_re              (bus_re),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .band_run            (band_run),
    .divided_run         (divided_run),
    .divided_set         (divided_set),
    .divided_lane_select (divided_lane_select),
    .resync_write        (resync_write),
    .strobe_write        (strobe_write),
    .agc_enable          (agc_enable),
    .agc_manual          (agc_manual),
    .agc_window          (agc_window),
    .agc_target          (agc_target),
    .agc_upper           (agc_upper),
    .agc_step            (agc_step),
    .agc_holdoff         (agc_holdoff)
  );

  // -------------------------------------------------------------------------
  // Coefficient path
  // -------------------------------------------------------------------------

  logic [3:0]        access_enable;
  logic              access_write;
  logic [7:0]        access_row;
  logic [3:0]        sequence_enable;
  logic [3:0][7:0]   sequence_row;
  logic [3:0][127:0] coef_data;

  coef_access u_coef_access (
    .clk_cfg         (clk_cfg_core),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .sample_busy_cfg (sample_busy_cfg),
    .staging_write   (staging_write),
    .write_data      (cfg_wdata),
    .command_start   (command_start),
    .command_done    (command_done),
    .command_error   (command_error),
    .command_idle    (command_idle),
    .staging         (staging),
    .command_value   (command_value),
    .clk_q           (clk_q),
    .divided_reset   (divided_reset),
    .run             (divided_run),
    .ram_read_data   (coef_data),
    .access_enable   (access_enable),
    .access_write    (access_write),
    .access_row      (access_row)
  );

  coef_sequencer u_coef_sequencer (
    .clk_q           (clk_q),
    .divided_reset   (divided_reset),
    .scan_en         (scan_en),
    .run             (divided_run),
    .set             (divided_set),
    .row_phase       (row_phase),
    .sequence_enable (sequence_enable),
    .sequence_row    (sequence_row)
  );

  coef_ram u_coef_ram_l1 (
    .clk             (clk_q),
    .sequence_enable (sequence_enable[0]),
    .sequence_row    (sequence_row[0]),
    .access_enable   (access_enable[0]),
    .access_write    (access_write),
    .access_row      (access_row),
    .write_data      (staging),
    .read_data       (coef_data[0])
  );

  coef_ram u_coef_ram_l2 (
    .clk             (clk_q),
    .sequence_enable (sequence_enable[1]),
    .sequence_row    (sequence_row[1]),
    .access_enable   (access_enable[1]),
    .access_write    (access_write),
    .access_row      (access_row),
    .write_data      (staging),
    .read_data       (coef_data[1])
  );

  coef_ram u_coef_ram_l5 (
    .clk             (clk_q),
    .sequence_enable (sequence_enable[2]),
    .sequence_row    (sequence_row[2]),
    .access_enable   (access_enable[2]),
    .access_write    (access_write),
    .access_row      (access_row),
    .write_data      (staging),
    .read_data       (coef_data[2])
  );

  coef_ram u_coef_ram_e6 (
    .clk             (clk_q),
    .sequence_enable (sequence_enable[3]),
    .sequence_row    (sequence_row[3]),
    .access_enable   (access_enable[3]),
    .access_write    (access_write),
    .access_row      (access_row),
    .write_data      (staging),
    .read_data       (coef_data[3])
  );

  // -------------------------------------------------------------------------
  // Bands
  // -------------------------------------------------------------------------

  logic [3:0][3:0] band_out_iq;
  logic [3:0]      band_out_valid;
  logic [3:0][1:0] band_scan_out;

  ddc_band u_band_l1 (
    .clk_fs    (clk_fs),
    .rst_n     (band_rst_n[0]),
    .sync      (band_sync[0]),
    .strobe    (band_strobe[0]),
    .run       (band_run[0]),
    .smp_data0 (band_data0[0]),
    .smp_data1 (band_data1[0]),
    .smp_ovr   (band_ovr[0]),
    .bus_we    (bus_we[0]),
    .bus_re    (bus_re[0]),
    .bus_addr  (bus_addr[0]),
    .bus_wdata (bus_wdata[0]),
    .bus_rdata (bus_rdata[0]),
    .coef_data (coef_data[0]),
    .out_iq    (band_out_iq[0]),
    .out_valid (band_out_valid[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (band_scan_out[0])
  );

  ddc_band u_band_l2 (
    .clk_fs    (clk_fs),
    .rst_n     (band_rst_n[1]),
    .sync      (band_sync[1]),
    .strobe    (band_strobe[1]),
    .run       (band_run[1]),
    .smp_data0 (band_data0[1]),
    .smp_data1 (band_data1[1]),
    .smp_ovr   (band_ovr[1]),
    .bus_we    (bus_we[1]),
    .bus_re    (bus_re[1]),
    .bus_addr  (bus_addr[1]),
    .bus_wdata (bus_wdata[1]),
    .bus_rdata (bus_rdata[1]),
    .coef_data (coef_data[1]),
    .out_iq    (band_out_iq[1]),
    .out_valid (band_out_valid[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (band_scan_out[1])
  );

  ddc_band u_band_l5 (
    .clk_fs    (clk_fs),
    .rst_n     (band_rst_n[2]),
    .sync      (band_sync[2]),
    .strobe    (band_strobe[2]),
    .run       (band_run[2]),
    .smp_data0 (band_data0[2]),
    .smp_data1 (band_data1[2]),
    .smp_ovr   (band_ovr[2]),
    .bus_we    (bus_we[2]),
    .bus_re    (bus_re[2]),
    .bus_addr  (bus_addr[2]),
    .bus_wdata (bus_wdata[2]),
    .bus_rdata (bus_rdata[2]),
    .coef_data (coef_data[2]),
    .out_iq    (band_out_iq[2]),
    .out_valid (band_out_valid[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (band_scan_out[2])
  );

  ddc_band u_band_e6 (
    .clk_fs    (clk_fs),
    .rst_n     (band_rst_n[3]),
    .sync      (band_sync[3]),
    .strobe    (band_strobe[3]),
    .run       (band_run[3]),
    .smp_data0 (band_data0[3]),
    .smp_data1 (band_data1[3]),
    .smp_ovr   (band_ovr[3]),
    .bus_we    (bus_we[3]),
    .bus_re    (bus_re[3]),
    .bus_addr  (bus_addr[3]),
    .bus_wdata (bus_wdata[3]),
    .bus_rdata (bus_rdata[3]),
    .coef_data (coef_data[3]),
    .out_iq    (band_out_iq[3]),
    .out_valid (band_out_valid[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (band_scan_out[3])
  );

  // The top's own chains, clk_fs and clk_cfg, are stitched in layout
  assign scan_out = {2'b0, band_scan_out & {8{test_mode}}};

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  logic [3:0][3:0] lane_iq;
  logic [3:0]      lane_valid;

  output_mux u_output_mux (
    .lane_clk       (clk_q),
    .divided_reset  (divided_reset),
    .lane_select    (divided_lane_select),
    .band_out_iq    (band_out_iq),
    .band_out_valid (band_out_valid),
    .lane_iq        (lane_iq),
    .lane_valid     (lane_valid)
  );

  assign lane0_iq    = lane_iq[0];
  assign lane1_iq    = lane_iq[1];
  assign lane2_iq    = lane_iq[2];
  assign lane3_iq    = lane_iq[3];
  assign lane0_valid = lane_valid[0];
  assign lane1_valid = lane_valid[1];
  assign lane2_valid = lane_valid[2];
  assign lane3_valid = lane_valid[3];

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // Bands under a divider skip test, from the DIVTEST write to the next sync
  logic [3:0] divtest_write;
  logic [3:0] slip_test;

  always_comb begin
    for (int band = 0; band < 4; band++) begin
      divtest_write[band] = bus_we[band] && (bus_addr[band] == 6'h0A);
    end
  end

  always_ff @(posedge clk_fs) begin
    for (int band = 0; band < 4; band++) begin
      if (band_sync[band]) begin
        slip_test[band] <= 1'b0;
      end else if (divtest_write[band]) begin
        slip_test[band] <= 1'b1;
      end
    end
  end

  // Band phase follows the top phase: a band output is valid only in the
  // top's phase 3. The check uses the band's ports alone, so that it also
  // holds around a hardened band or its netlist.

  phase_aligned_l1 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[0] !== 1'b0))
    band_out_valid[0] |-> (count[3:2] == 2'd3)
  );

  phase_aligned_l2 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[1] !== 1'b0))
    band_out_valid[1] |-> (count[3:2] == 2'd3)
  );

  phase_aligned_l5 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[2] !== 1'b0))
    band_out_valid[2] |-> (count[3:2] == 2'd3)
  );

  phase_aligned_e6 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[3] !== 1'b0))
    band_out_valid[3] |-> (count[3:2] == 2'd3)
  );

  // clk_fs values read on clk_q never change at a clk_q edge
  divided_inputs_steady : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n)
    (count[1:0] == 2'd0) |-> ($stable(divided_run) && $stable(divided_set) && $stable(divided_lane_select)
                              && $stable(divided_reset) && $stable(row_phase))
  );

  // Multicycle of 4 on the band's clk_q ports: they move only at clk_q edges

  out_multicycle_l1 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[0] !== 1'b0))
    (count[1:0] != 2'd0) |-> ($stable(band_out_iq[0]) && $stable(band_out_valid[0]))
  );

  coef_multicycle_l1 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0))
    (count[1:0] != 2'd0) |-> $stable(coef_data[0])
  );

  out_multicycle_l2 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[1] !== 1'b0))
    (count[1:0] != 2'd0) |-> ($stable(band_out_iq[1]) && $stable(band_out_valid[1]))
  );

  coef_multicycle_l2 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0))
    (count[1:0] != 2'd0) |-> $stable(coef_data[1])
  );

  out_multicycle_l5 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[2] !== 1'b0))
    (count[1:0] != 2'd0) |-> ($stable(band_out_iq[2]) && $stable(band_out_valid[2]))
  );

  coef_multicycle_l5 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0))
    (count[1:0] != 2'd0) |-> $stable(coef_data[2])
  );

  out_multicycle_e6 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0) || (slip_test[3] !== 1'b0))
    (count[1:0] != 2'd0) |-> ($stable(band_out_iq[3]) && $stable(band_out_valid[3]))
  );

  coef_multicycle_e6 : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0))
    (count[1:0] != 2'd0) |-> $stable(coef_data[3])
  );

endmodule
