// ===========================================================================
// halfband_fs.sv : halfband 1, decimate by 2 on clk_fs
// ===========================================================================

module halfband_fs (
  input  logic               clk_fs,
  input  logic               count_bit0,
  input  logic               scan_en,
  input  logic signed [11:0] mixed0_i,
  input  logic signed [11:0] mixed0_q,
  input  logic signed [11:0] mixed1_i,
  input  logic signed [11:0] mixed1_q,
  output logic signed [12:0] even_i,
  output logic signed [12:0] even_q,
  output logic signed [12:0] odd_i,
  output logic signed [12:0] odd_q
);

  // Taps [-1, 0, 9, 16, 9, 0, -1] / 32 over m[2e + 1] .. m[2e - 5]:
  // y1[e] = (9 (m1[e-1] + m1[e-2]) - (m1[e] + m1[e-3]) + 16 m0[e-1]) >>> 5

  logic signed [11:0] sample0 [2];
  logic signed [11:0] sample1 [2];
  logic signed [12:0] y_even  [2];
  logic signed [12:0] y_odd   [2];

  assign sample0[0] = mixed0_i;
  assign sample0[1] = mixed0_q;
  assign sample1[0] = mixed1_i;
  assign sample1[1] = mixed1_q;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [11:0] sample1_late1;
    logic signed [11:0] sample1_late2;
    logic signed [11:0] sample1_late3;
    logic signed [11:0] sample0_late1;
    logic signed [12:0] inner_pair;
    logic signed [12:0] outer_pair;
    logic signed [11:0] centre;
    logic signed [16:0] inner_term;
    logic signed [16:0] outer_term;
    logic signed [17:0] total;
    logic signed [12:0] result;
    logic signed [12:0] result_even;
    // The held pair of each channel is a register of its own, on its own
    // gated clock, and the module's arrays are wires
    logic signed [12:0] pair_even;
    logic signed [12:0] pair_odd;

    assign y_even[c] = pair_even;
    assign y_odd[c] = pair_odd;

    // Delay line
    always_ff @(posedge clk_fs) begin
      sample1_late1 <= sample1[c];
      sample1_late2 <= sample1_late1;
      sample1_late3 <= sample1_late2;
      sample0_late1 <= sample0[c];
    end

    // Symmetric pairs
    always_ff @(posedge clk_fs) begin
      inner_pair <= 13'(sample1_late1) + 13'(sample1_late2);
      outer_pair <= 13'(sample1[c]) + 13'(sample1_late3);
      centre     <= sample0_late1;
    end

    // Shift-and-add taps
    always_ff @(posedge clk_fs) begin
      inner_term <= (17'(inner_pair) <<< 3) + 17'(inner_pair);
      outer_term <= (17'(centre) <<< 4) - 17'(outer_pair);
    end

    assign total  = 18'(inner_term) + 18'(outer_term);
    assign result = total[17:5];

    // Output pair for clk_h. The even result is kept at the step to an even
    // count, and the pair is loaded at the step to an odd count, so that it
    // is stable across every clk_h rising edge.
    // The even result and each half of the pair have a gate of their own.
    // None of them has a reset.
    logic clk_result_even_gated;
    logic clk_pair_even_gated;
    logic clk_pair_odd_gated;

    clock_gate u_cg_result_even (
      .clk_in      (clk_fs),
      .enable      (count_bit0),
      .test_enable (scan_en),
      .clk_out     (clk_result_even_gated)
    );

    clock_gate u_cg_pair_even (
      .clk_in      (clk_fs),
      .enable      (!count_bit0),
      .test_enable (scan_en),
      .clk_out     (clk_pair_even_gated)
    );

    clock_gate u_cg_pair_odd (
      .clk_in      (clk_fs),
      .enable      (!count_bit0),
      .test_enable (scan_en),
      .clk_out     (clk_pair_odd_gated)
    );

    always_ff @(posedge clk_result_even_gated) begin
      if (count_bit0) begin
        result_even <= result;
      end
    end

    always_ff @(posedge clk_pair_even_gated) begin
      if (!count_bit0) begin
        pair_even <= result_even;
      end
    end

    always_ff @(posedge clk_pair_odd_gated) begin
      if (!count_bit0) begin
        pair_odd <= result;
      end
    end
  end

  assign even_i = y_even[0];
  assign even_q = y_even[1];
  assign odd_i  = y_odd[0];
  assign odd_q  = y_odd[1];

  // Held phase of the pair: never loaded at a clk_h rising edge
  assert property (@(posedge clk_fs) $fell(count_bit0) |->
                   $stable({y_even[0], y_even[1], y_odd[0], y_odd[1]}));

endmodule
