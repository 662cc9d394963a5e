// ===========================================================================
// halfband_h.sv : halfband 2, decimate by 2 on clk_h
// ===========================================================================

module halfband_h (
  input  logic               clk_fs,
  input  logic               clk_h,
  input  logic               count_bit1,
  input  logic               clk_q_edge,
  input  logic               scan_en,
  input  logic signed [12:0] even_i,
  input  logic signed [12:0] even_q,
  input  logic signed [12:0] odd_i,
  input  logic signed [12:0] odd_q,
  output logic signed [12:0] y_even_i,
  output logic signed [12:0] y_even_q,
  output logic signed [12:0] y_odd_i,
  output logic signed [12:0] y_odd_q
);

  // Taps [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512. With o[r] =
  // y1[2r + 1] and v[r] = y1[2r]:
  // y2[r] = (3 (o[r] + o[r-5]) - 25 (o[r-1] + o[r-4]) + 150 (o[r-2] + o[r-3])
  //          + 256 v[r-2]) >>> 9

  logic signed [12:0] even_in [2];
  logic signed [12:0] odd_in  [2];
  logic signed [12:0] z_even  [2];
  logic signed [12:0] z_odd   [2];

  assign even_in[0] = even_i;
  assign even_in[1] = even_q;
  assign odd_in[0]  = odd_i;
  assign odd_in[1]  = odd_q;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [12:0] odd_late [1:5];
    logic signed [12:0] even_late1;
    logic signed [12:0] even_late2;
    logic signed [13:0] outer_pair;
    logic signed [13:0] middle_pair;
    logic signed [13:0] inner_pair;
    logic signed [12:0] centre;
    logic signed [23:0] outer_term;
    logic signed [23:0] middle_term;
    logic signed [23:0] inner_term;
    logic signed [23:0] centre_term;
    logic signed [23:0] total;
    logic signed [12:0] result;
    logic signed [12:0] result_even;
    // The held pair of each channel is a register of its own, on its own
    // gated clock, and the module's arrays are wires
    logic signed [12:0] pair_even;
    logic signed [12:0] pair_odd;

    assign z_even[c] = pair_even;
    assign z_odd[c] = pair_odd;

    // Delay line. The newest pair is read straight from the clk_fs pair
    // register, which is stable for one clk_fs cycle before this edge.
    always_ff @(posedge clk_h) begin
      odd_late[1] <= odd_in[c];
      odd_late[2] <= odd_late[1];
      odd_late[3] <= odd_late[2];
      odd_late[4] <= odd_late[3];
      odd_late[5] <= odd_late[4];
      even_late1  <= even_in[c];
      even_late2  <= even_late1;
    end

    // Symmetric pairs
    always_ff @(posedge clk_h) begin
      outer_pair  <= 14'(odd_in[c]) + 14'(odd_late[5]);
      middle_pair <= 14'(odd_late[1]) + 14'(odd_late[4]);
      inner_pair  <= 14'(odd_late[2]) + 14'(odd_late[3]);
      centre      <= even_late2;
    end

    // Shift-and-add taps
    assign outer_term  = (24'(outer_pair) <<< 1) + 24'(outer_pair);
    assign middle_term = (24'(middle_pair) <<< 4) + (24'(middle_pair) <<< 3) + 24'(middle_pair);
    assign inner_term  = (24'(inner_pair) <<< 7) + (24'(inner_pair) <<< 4)
                       + (24'(inner_pair) <<< 2) + (24'(inner_pair) <<< 1);
    assign centre_term = 24'(centre) <<< 8;
    assign total       = (outer_term - middle_term) + (inner_term + centre_term);
    assign result      = total[21:9];

    // Output pair for clk_q. The even result is kept at the clk_h edge that
    // is also a clk_q edge, and the pair is loaded at the clk_h edge between
    // two clk_q edges, so that it is stable across every clk_q rising edge.
    // The even result and each half of the pair have a gate of their own.
    // None of them has a reset.
    logic clk_result_even_gated;
    logic clk_pair_even_gated;
    logic clk_pair_odd_gated;

    clock_gate u_cg_result_even (
      .clk_in      (clk_h),
      .enable      (clk_q_edge),
      .test_enable (scan_en),
      .clk_out     (clk_result_even_gated)
    );

    clock_gate u_cg_pair_even (
      .clk_in      (clk_h),
      .enable      (!clk_q_edge),
      .test_enable (scan_en),
      .clk_out     (clk_pair_even_gated)
    );

    clock_gate u_cg_pair_odd (
      .clk_in      (clk_h),
      .enable      (!clk_q_edge),
      .test_enable (scan_en),
      .clk_out     (clk_pair_odd_gated)
    );

    always_ff @(posedge clk_result_even_gated) begin
      if (clk_q_edge) begin
        result_even <= result;
      end
    end

    always_ff @(posedge clk_pair_even_gated) begin
      if (!clk_q_edge) begin
        pair_even <= result_even;
      end
    end

    always_ff @(posedge clk_pair_odd_gated) begin
      if (!clk_q_edge) begin
        pair_odd <= result;
      end
    end
  end

  assign y_even_i = z_even[0];
  assign y_even_q = z_even[1];
  assign y_odd_i  = z_odd[0];
  assign y_odd_q  = z_odd[1];

  // Held phase of the pair: never loaded at a clk_q rising edge
  assert property (@(posedge clk_fs) $fell(count_bit1) |->
                   $stable({z_even[0], z_even[1], z_odd[0], z_odd[1]}));

endmodule
