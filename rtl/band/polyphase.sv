// ===========================================================================
// polyphase.sv : TAPS-tap decimate-by-8 filter on clk_q
// ===========================================================================

module polyphase #(
  parameter int TAPS = 32
) (
  input  logic               clk_q,
  input  logic               clk_mac,
  input  logic [1:0]         ending_phase,
  input  logic [127:0]       coef_data,
  input  logic signed [12:0] y_even_i,
  input  logic signed [12:0] y_even_q,
  input  logic signed [12:0] y_odd_i,
  input  logic signed [12:0] y_odd_q,
  output logic signed [18:0] z_i,
  output logic signed [18:0] z_q
);

  localparam int MULTS      = TAPS / 4;
  localparam int LINE       = TAPS - 6;
  localparam int PRODUCT_W  = 29;
  localparam int SUM_W      = PRODUCT_W + $clog2(MULTS);
  localparam int ACC_W      = PRODUCT_W + $clog2(TAPS);

  // ------------------------------------------------------------------------
  // Coefficient capture
  // ------------------------------------------------------------------------

  // Lane m of the row captured at the edge that begins phase p holds
  // g[d(m) + 6 - 2p]
  logic [16*MULTS-1:0] taps;

  always_ff @(posedge clk_mac) begin
    taps <= coef_data[16*MULTS-1:0];
  end

  // ------------------------------------------------------------------------
  // Delay line, two samples a clk_q cycle
  // ------------------------------------------------------------------------

  logic signed [12:0] line_i [LINE];
  logic signed [12:0] line_q [LINE];

  always_ff @(posedge clk_q) begin
    line_i[0] <= y_odd_i;
    line_i[1] <= y_even_i;
    line_q[0] <= y_odd_q;
    line_q[1] <= y_even_q;
    for (int k = 2; k < LINE; k++) begin
      line_i[k] <= line_i[k - 2];
      line_q[k] <= line_q[k - 2];
    end
  end

  // ------------------------------------------------------------------------
  // Multiply-accumulate
  // ------------------------------------------------------------------------

  logic signed [PRODUCT_W-1:0] product_i [MULTS];
  logic signed [PRODUCT_W-1:0] product_q [MULTS];

  // Multiplier m sits at line position 8 floor(m/2) + (m mod 2)
  for (genvar m = 0; m < MULTS; m++) begin : g_multiplier
    localparam int POSITION = 8 * (m / 2) + (m % 2);
    logic signed [15:0] tap;

    assign tap          = $signed(taps[16*m +: 16]);
    assign product_i[m] = tap * line_i[POSITION];
    assign product_q[m] = tap * line_q[POSITION];
  end

  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int m = 0; m < MULTS; m++) begin
      sum_i = sum_i + SUM_W'(product_i[m]);
      sum_q = sum_q + SUM_W'(product_q[m]);
    end
  end

  // The sum restarts at the edge that ends phase 0. The flag is a clk_q
  // register, so the accumulator has a whole clk_q cycle.
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic                    first;

  always_ff @(posedge clk_q) begin
    first <= (ending_phase == 2'd3);
  end

  always_ff @(posedge clk_mac) begin
    acc_i <= (first ? '0 : acc_i) + ACC_W'(sum_i);
    acc_q <= (first ? '0 : acc_q) + ACC_W'(sum_q);
  end

  // z is bits [33:15] of the sum taken to 34 bits
  logic signed [33:0] full_i;
  logic signed [33:0] full_q;

  assign full_i = 34'(acc_i);
  assign full_q = 34'(acc_q);
  assign z_i    = full_i[33:15];
  assign z_q    = full_q[33:15];

endmodule
