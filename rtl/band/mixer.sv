// ===========================================================================
// mixer.sv : two real samples times cosine and minus sine
// ===========================================================================

module mixer (
  input  logic               clk_fs,
  input  logic [7:0]         smp_data0,
  input  logic [7:0]         smp_data1,
  input  logic               smp_ovr,
  input  logic               blank,
  input  logic signed [8:0]  cosine0,
  input  logic signed [8:0]  minus_sine0,
  input  logic signed [8:0]  cosine1,
  input  logic signed [8:0]  minus_sine1,
  output logic signed [11:0] mixed0_i,
  output logic signed [11:0] mixed0_q,
  output logic signed [11:0] mixed1_i,
  output logic signed [11:0] mixed1_q
);

  // ------------------------------------------------------------------------
  // Port registers and blanking
  // ------------------------------------------------------------------------

  logic [7:0] sample0_port;
  logic [7:0] sample1_port;
  logic       ovr_port;

  always_ff @(posedge clk_fs) begin
    sample0_port <= smp_data0;
    sample1_port <= smp_data1;
    ovr_port     <= smp_ovr;
  end

  logic              zero_pair;
  logic signed [7:0] sample0;
  logic signed [7:0] sample1;

  assign zero_pair = blank && ovr_port;
  assign sample0   = zero_pair ? 8'sd0 : $signed(sample0_port);
  assign sample1   = zero_pair ? 8'sd0 : $signed(sample1_port);

  // ------------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------------

  // (x * c) >>> 4 = x * (c >>> 4) + ((x * c[3:0]) >>> 4), split over two
  // stages: the partial products, then one short add.
  logic signed [7:0]  factor_sample [4];
  logic signed [8:0]  factor_table  [4];
  logic signed [12:0] upper_product [4];
  logic signed [7:0]  lower_product [4];
  logic signed [11:0] mixed         [4];

  assign factor_sample[0] = sample0;
  assign factor_sample[1] = sample0;
  assign factor_sample[2] = sample1;
  assign factor_sample[3] = sample1;
  assign factor_table[0]  = cosine0;
  assign factor_table[1]  = minus_sine0;
  assign factor_table[2]  = cosine1;
  assign factor_table[3]  = minus_sine1;

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic signed [12:0] upper;
    logic signed [12:0] lower;
    logic signed [12:0] sum;

    assign upper = factor_sample[k] * $signed(factor_table[k][8:4]);
    assign lower = factor_sample[k] * $signed({1'b0, factor_table[k][3:0]});

    always_ff @(posedge clk_fs) begin
      upper_product[k] <= upper;
      lower_product[k] <= lower[11:4];
    end

    assign sum = upper_product[k] + 13'(lower_product[k]);

    always_ff @(posedge clk_fs) begin
      mixed[k] <= sum[11:0];
    end
  end

  assign mixed0_i = mixed[0];
  assign mixed0_q = mixed[1];
  assign mixed1_i = mixed[2];
  assign mixed1_q = mixed[3];

endmodule
