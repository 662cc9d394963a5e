// ===========================================================================
// ddc_band.sv : band partition, one channel from samples to lane nibble
// ===========================================================================

module ddc_band #(
  parameter int TAPS = 32
) (
  input  logic         clk_fs,
  input  logic         rst_n,
  input  logic         sync,
  input  logic         strobe,
  input  logic         run,
  input  logic [7:0]   smp_data0,
  input  logic [7:0]   smp_data1,
  input  logic         smp_ovr,
  input  logic         bus_we,
  input  logic         bus_re,
  input  logic [5:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,
  input  logic [127:0] coef_data,
  output logic [3:0]   out_iq,
  output logic         out_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Chains are stitched in layout
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------------
  // Clocks, resets and run control
  // ------------------------------------------------------------------------

  logic       clk_h;
  logic       clk_q;
  logic       clk_mac;
  logic       clk_req;
  logic       rst_regs_n;
  logic       rst_nco_n;
  logic       rst_q_n;
  logic [3:0] count;
  logic [2:0] slot;
  logic       frame_valid;
  logic       frame_start;
  logic       slip;
  logic       divtest;

  // Named for the top level's assertions
  logic [1:0] phase;
  logic       divider_slipped;

  assign phase = count[3:2];

  band_clocks u_band_clocks (
    .clk_fs          (clk_fs),
    .rst_n           (rst_n),
    .sync            (sync),
    .run             (run),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .divtest         (divtest),
    .clk_h           (clk_h),
    .clk_q           (clk_q),
    .clk_mac         (clk_mac),
    .clk_req         (clk_req),
    .rst_regs_n      (rst_regs_n),
    .rst_nco_n       (rst_nco_n),
    .rst_q_n         (rst_q_n),
    .count           (count),
    .slot            (slot),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .slip            (slip),
    .divider_slipped (divider_slipped)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic        blank;
  logic        qinv;
  logic [31:0] freq_pending;
  logic [31:0] phase_pending;
  logic        phase_write;
  logic        armed;
  logic [11:0] qwin;
  logic [12:0] qtarget;
  logic [7:0]  qstep;
  logic [17:0] qthr_init;
  logic [17:0] threshold;

  band_regs u_band_regs (
    .clk_fs        (clk_fs),
    .rst_n         (rst_regs_n),
    .scan_en       (scan_en),
    .bus_we        (bus_we),
    .bus_re        (bus_re),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata),
    .armed         (armed),
    .threshold     (threshold),
    .slip          (slip),
    .blank         (blank),
    .qinv          (qinv),
    .freq_pending  (freq_pending),
    .phase_pending (phase_pending),
    .phase_write   (phase_write),
    .qwin          (qwin),
    .qtarget       (qtarget),
    .qstep         (qstep),
    .qthr_init     (qthr_init),
    .divtest       (divtest)
  );

  // ------------------------------------------------------------------------
  // NCO, sine and cosine, mixer
  // ------------------------------------------------------------------------

  logic [9:0]        nco_phase0;
  logic [9:0]        nco_phase1;
  logic signed [8:0] cosine0;
  logic signed [8:0] minus_sine0;
  logic signed [8:0] cosine1;
  logic signed [8:0] minus_sine1;

  nco u_nco (
    .clk_fs        (clk_fs),
    .rst_n         (rst_nco_n),
    .strobe        (strobe),
    .scan_en       (scan_en),
    .freq_pending  (freq_pending),
    .phase_pending (phase_pending),
    .phase_write   (phase_write),
    .armed         (armed),
    .phase0        (nco_phase0),
    .phase1        (nco_phase1)
  );

  sincos_table u_sincos_table0 (
    .clk_fs     (clk_fs),
    .phase      (nco_phase0),
    .cosine     (cosine0),
    .minus_sine (minus_sine0)
  );

  sincos_table u_sincos_table1 (
    .clk_fs     (clk_fs),
    .phase      (nco_phase1),
    .cosine     (cosine1),
    .minus_sine (minus_sine1)
  );

  logic signed [11:0] mixed0_i;
  logic signed [11:0] mixed0_q;
  logic signed [11:0] mixed1_i;
  logic signed [11:0] mixed1_q;

  mixer u_mixer (
    .clk_fs      (clk_fs),
    .smp_data0   (smp_data0),
    .smp_data1   (smp_data1),
    .smp_ovr     (smp_ovr),
    .blank       (blank),
    .cosine0     (cosine0),
    .minus_sine0 (minus_sine0),
    .cosine1     (cosine1),
    .minus_sine1 (minus_sine1),
    .mixed0_i    (mixed0_i),
    .mixed0_q    (mixed0_q),
    .mixed1_i    (mixed1_i),
    .mixed1_q    (mixed1_q)
  );

  // ------------------------------------------------------------------------
  // Halfbands
  // ------------------------------------------------------------------------

  logic signed [12:0] half_even_i;
  logic signed [12:0] half_even_q;
  logic signed [12:0] half_odd_i;
  logic signed [12:0] half_odd_q;

  halfband_fs u_halfband_fs (
    .clk_fs     (clk_fs),
    .count_bit0 (count[0]),
    .scan_en    (scan_en),
    .mixed0_i   (mixed0_i),
    .mixed0_q   (mixed0_q),
    .mixed1_i   (mixed1_i),
    .mixed1_q   (mixed1_q),
    .even_i     (half_even_i),
    .even_q     (half_even_q),
    .odd_i      (half_odd_i),
    .odd_q      (half_odd_q)
  );

  logic signed [12:0] quarter_even_i;
  logic signed [12:0] quarter_even_q;
  logic signed [12:0] quarter_odd_i;
  logic signed [12:0] quarter_odd_q;

  halfband_h u_halfband_h (
    .clk_fs     (clk_fs),
    .clk_h      (clk_h),
    .count_bit1 (count[1]),
    .clk_q_edge (slot[0]),
    .scan_en    (scan_en),
    .even_i     (half_even_i),
    .even_q     (half_even_q),
    .odd_i      (half_odd_i),
    .odd_q      (half_odd_q),
    .y_even_i   (quarter_even_i),
    .y_even_q   (quarter_even_q),
    .y_odd_i    (quarter_odd_i),
    .y_odd_q    (quarter_odd_q)
  );

  // ------------------------------------------------------------------------
  // Polyphase and requantizer
  // ------------------------------------------------------------------------

  logic signed [18:0] filtered_i;
  logic signed [18:0] filtered_q;

  polyphase #(
    .TAPS (TAPS)
  ) u_polyphase (
    .clk_q        (clk_q),
    .clk_mac      (clk_mac),
    .ending_phase (slot[2:1]),
    .coef_data    (coef_data),
    .y_even_i     (quarter_even_i),
    .y_even_q     (quarter_even_q),
    .y_odd_i      (quarter_odd_i),
    .y_odd_q      (quarter_odd_q),
    .z_i          (filtered_i),
    .z_q          (filtered_q)
  );

  requantizer u_requantizer (
    .clk_fs       (clk_fs),
    .clk_q        (clk_q),
    .clk_req      (clk_req),
    .scan_en      (scan_en),
    .rst_n        (rst_q_n),
    .count        (count),
    .ending_phase (slot[2:1]),
    .frame_valid  (frame_valid),
    .frame_start  (frame_start),
    .z_i          (filtered_i),
    .z_q          (filtered_q),
    .qwin         (qwin),
    .qtarget      (qtarget),
    .qstep        (qstep),
    .qthr_init    (qthr_init),
    .qinv         (qinv),
    .threshold    (threshold),
    .out_iq       (out_iq),
    .out_valid    (out_valid)
  );

endmodule
