// ===========================================================================
// agc_wideband.sv : magnitude histogram and attenuator loop
// ===========================================================================

module agc_wideband (
  input  logic             clk_fs,
  input  logic             sample_reset,
  input  logic             scan_en,
  input  logic [7:4]       sample0,
  input  logic [7:4]       sample1,
  input  logic             overrange,
  input  logic             window_start,
  input  logic             enable,
  input  logic [5:0]       manual,
  input  logic [15:0]      window_length,
  input  logic [16:0]      target,
  input  logic [2:0]       upper,
  input  logic [3:0]       fast_step,
  input  logic [7:0]       holdoff,
  output logic [5:0]       word,
  output logic [7:0][16:0] histogram
);

  // -------------------------------------------------------------------------
  // Window counter
  // -------------------------------------------------------------------------

  logic [15:0] window_less_one;
  logic        window_single;
  logic        window_active;
  logic        window_first;
  logic [15:0] pairs_left;
  logic        opens_window;
  logic        pair_counted;
  logic        pair_last;

  // Length less one and the single-pair flag are kept ready, so that the
  // window start only selects behind the decrement and the compare.
  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      window_less_one <= 16'h03FF;
      window_single   <= 1'b0;
    end else begin
      window_less_one <= (window_length == 16'd0) ? 16'd0 : window_length - 16'd1;
      window_single   <= (window_length <= 16'd1);
    end
  end

  assign opens_window = window_start || window_first;
  assign pair_counted = window_active || window_start;
  assign pair_last    = pair_counted && (opens_window ? window_single : (pairs_left == 16'd1));

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      window_active <= 1'b0;
      window_first  <= 1'b0;
      pairs_left    <= '0;
    end else begin
      window_active <= pair_counted;
      window_first  <= pair_last;
      pairs_left    <= opens_window ? window_less_one : pairs_left - 16'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Bin increments
  // -------------------------------------------------------------------------

  logic [2:0]      bin0;
  logic [2:0]      bin1;
  logic [7:0][1:0] increment;
  logic            increment_last;

  // Magnitude bits [6:4] of ~x for negative x
  assign bin0 = sample0[6:4] ^ {3{sample0[7]}};
  assign bin1 = sample1[6:4] ^ {3{sample1[7]}};

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      increment      <= '0;
      increment_last <= 1'b0;
    end else begin
      for (int bin = 0; bin < 8; bin++) begin
        increment[bin][0] <= pair_counted && ((bin0 == 3'(bin)) != (bin1 == 3'(bin)));
        increment[bin][1] <= pair_counted && (bin0 == 3'(bin)) && (bin1 == 3'(bin));
      end
      increment_last <= pair_last;
    end
  end

  // -------------------------------------------------------------------------
  // Bin counts and histogram copy
  // -------------------------------------------------------------------------

  logic [7:0][16:0] bin_count;
  logic [7:0][16:0] bin_sum;
  logic             histogram_ready;

  always_comb begin
    for (int bin = 0; bin < 8; bin++)
      bin_sum[bin] = bin_count[bin] + 17'(increment[bin]);
  end

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      bin_count       <= '0;
      histogram_ready <= 1'b0;
    end else begin
      for (int bin = 0; bin < 8; bin++)
        bin_count[bin] <= increment_last ? 17'd0 : bin_sum[bin];
      histogram_ready <= increment_last;
    end
  end

  // One gate per bin, open at the window's last pair and in reset
  for (genvar bin = 0; bin < 8; bin++) begin : g_histogram
    logic clk_histogram_gated;

    clock_gate u_cg_histogram (
      .clk_in      (clk_fs),
      .enable      (increment_last || sample_reset),
      .test_enable (scan_en),
      .clk_out     (clk_histogram_gated)
    );

    always_ff @(posedge clk_histogram_gated) begin
      if (sample_reset)
        histogram[bin] <= '0;
      else if (increment_last)
        histogram[bin] <= bin_sum[bin];
    end
  end

  // -------------------------------------------------------------------------
  // Occupancy adder tree
  // -------------------------------------------------------------------------

  // The upper bins of one window hold at most 2 * 65535 samples, so every
  // partial sum fits in 17 bits.
  logic [7:0]       upper_mask;
  logic [3:0][16:0] pair_sum;
  logic [3:0][16:0] quarter_sum;
  logic [1:0][16:0] half_sum;
  logic [16:0]      occupancy;
  logic             quarter_ready;
  logic             half_ready;
  logic             occupancy_ready;

  // The mask rises with the bin, so a pair of bins is summed whole, by its
  // upper bin alone, or not at all. The mask then acts behind the adder.
  always_comb begin
    for (int index = 0; index < 4; index++)
      pair_sum[index] = histogram[2*index] + histogram[2*index + 1];
  end

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      upper_mask      <= 8'hC0;
      quarter_sum     <= '0;
      half_sum        <= '0;
      occupancy       <= '0;
      quarter_ready   <= 1'b0;
      half_ready      <= 1'b0;
      occupancy_ready <= 1'b0;
    end else begin
      for (int bin = 0; bin < 8; bin++)
        upper_mask[bin] <= (3'(bin) >= upper);
      for (int index = 0; index < 4; index++) begin
        if (upper_mask[2*index])
          quarter_sum[index] <= pair_sum[index];
        else if (upper_mask[2*index + 1])
          quarter_sum[index] <= histogram[2*index + 1];
        else
          quarter_sum[index] <= 17'd0;
      end
      half_sum[0]     <= quarter_sum[0] + quarter_sum[1];
      half_sum[1]     <= quarter_sum[2] + quarter_sum[3];
      occupancy       <= half_sum[0] + half_sum[1];
      quarter_ready   <= histogram_ready;
      half_ready      <= quarter_ready;
      occupancy_ready <= half_ready;
    end
  end

  // -------------------------------------------------------------------------
  // Window step
  // -------------------------------------------------------------------------

  logic step_up;
  logic step_down;

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      step_up   <= 1'b0;
      step_down <= 1'b0;
    end else begin
      step_up   <= occupancy_ready && (occupancy > target);
      step_down <= occupancy_ready && (occupancy < target);
    end
  end

  // -------------------------------------------------------------------------
  // Attenuator word and fast attack
  // -------------------------------------------------------------------------

  logic [7:0] holdoff_count;
  logic       loop_on;
  logic       fast_attack;
  logic [6:0] raised;
  logic [5:0] fast_word;

  assign fast_attack = overrange && (holdoff_count == 8'd0);

  // The loop closes one cycle after enable, so a write that sets enable and
  // the manual word together starts the loop from the new manual word.
  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      loop_on <= 1'b0;
    else
      loop_on <= enable;
  end
  assign raised      = {1'b0, word} + {3'd0, fast_step};
  assign fast_word   = raised[6] ? 6'd63 : raised[5:0];

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      word          <= 6'd32;
      holdoff_count <= '0;
    end else if (!enable || !loop_on) begin
      word          <= manual;
      holdoff_count <= '0;
    end else if (fast_attack) begin
      word          <= fast_word;
      holdoff_count <= holdoff;
    end else begin
      if (holdoff_count != 8'd0)
        holdoff_count <= holdoff_count - 8'd1;
      if (step_up && (word != 6'd63))
        word <= word + 6'd1;
      else if (step_down && (word != 6'd0))
        word <= word - 6'd1;
    end
  end

endmodule
