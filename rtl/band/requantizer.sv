// ===========================================================================
// requantizer.sv : 2-bit I and Q with a threshold occupancy loop
// ===========================================================================

module requantizer (
  input  logic               clk_fs,
  input  logic               clk_q,
  input  logic               clk_req,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic [3:0]         count,
  input  logic [1:0]         ending_phase,
  input  logic               frame_valid,
  input  logic               frame_start,
  input  logic signed [18:0] z_i,
  input  logic signed [18:0] z_q,
  input  logic [11:0]        qwin,
  input  logic [12:0]        qtarget,
  input  logic [7:0]         qstep,
  input  logic [17:0]        qthr_init,
  input  logic               qinv,
  output logic [17:0]        threshold,
  output logic [3:0]         out_iq,
  output logic               out_valid
);

  // ------------------------------------------------------------------------
  // Window settings
  // ------------------------------------------------------------------------

  logic [11:0] position;
  logic        window_first;
  logic [11:0] window_length;
  logic [12:0] target;
  logic [7:0]  step;
  logic [17:0] start_threshold;

  assign window_first = frame_start || (position == 12'd0);

  // Taken at the step to 1, three clk_fs cycles before the clk_q edge that
  // quantizes the first output of a window, and held for the whole window.
  // They never change at a clk_q edge, while the register port may, and the
  // paths from them to the clk_q registers have three clk_fs cycles.
  // The copies have no reset, so their gates open on the load alone: the
  // length and step on one gate, the target and the threshold on one each.
  logic window_load;
  logic clk_window_length_gated;
  logic clk_window_target_gated;
  logic clk_window_threshold_gated;

  assign window_load = (count == 4'd0) && window_first;

  clock_gate u_cg_window_length (
    .clk_in      (clk_fs),
    .enable      (window_load),
    .test_enable (scan_en),
    .clk_out     (clk_window_length_gated)
  );

  clock_gate u_cg_window_target (
    .clk_in      (clk_fs),
    .enable      (window_load),
    .test_enable (scan_en),
    .clk_out     (clk_window_target_gated)
  );

  clock_gate u_cg_window_threshold (
    .clk_in      (clk_fs),
    .enable      (window_load),
    .test_enable (scan_en),
    .clk_out     (clk_window_threshold_gated)
  );

  always_ff @(posedge clk_window_length_gated) begin
    if (window_load) begin
      window_length <= (qwin == 12'd0) ? 12'd1 : qwin;
      step          <= qstep;
    end
  end

  always_ff @(posedge clk_window_target_gated) begin
    if (window_load) begin
      target <= qtarget;
    end
  end

  always_ff @(posedge clk_window_threshold_gated) begin
    if (window_load) begin
      start_threshold <= qthr_init;
    end
  end

  // ------------------------------------------------------------------------
  // Quantizer and threshold loop, one clk_req edge per output
  // ------------------------------------------------------------------------

  logic [17:0] current_threshold;
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;
  logic        bit_i;
  logic        bit_q;
  logic [12:0] bit_count;
  logic [12:0] count_sum;
  logic [11:0] position_now;
  logic        window_last;
  logic [18:0] raised;
  logic [18:0] lowered;
  logic [17:0] next_threshold;
  logic [3:0]  nibble;

  assign current_threshold = frame_start ? start_threshold : threshold;

  assign magnitude_i = z_i[18] ? ~z_i[17:0] : z_i[17:0];
  assign magnitude_q = z_q[18] ? ~z_q[17:0] : z_q[17:0];
  assign bit_i       = (magnitude_i >= current_threshold);
  assign bit_q       = (magnitude_q >= current_threshold);

  assign position_now = window_first ? 12'd0 : position;
  assign count_sum    = (window_first ? 13'd0 : bit_count) + 13'(bit_i) + 13'(bit_q);
  assign window_last  = (position_now == window_length - 12'd1);

  assign raised  = {1'b0, current_threshold} + 19'(step);
  assign lowered = {1'b0, current_threshold} - 19'(step);

  always_comb begin
    if (count_sum > target) begin
      next_threshold = raised[18] ? 18'h3FFFF : raised[17:0];
    end else if (count_sum < target) begin
      next_threshold = lowered[18] ? 18'h00000 : lowered[17:0];
    end else begin
      next_threshold = current_threshold;
    end
  end

  always_ff @(posedge clk_req) begin
    if (!rst_n) begin
      threshold <= 18'h400;
      position  <= 12'd0;
      bit_count <= 13'd0;
    end else if (window_last) begin
      threshold <= next_threshold;
      position  <= 12'd0;
      bit_count <= 13'd0;
    end else begin
      threshold <= current_threshold;
      position  <= position_now + 12'd1;
      bit_count <= count_sum;
    end
  end

  always_ff @(posedge clk_req) begin
    nibble <= {z_i[18], bit_i, z_q[18], bit_q};
  end

  // ------------------------------------------------------------------------
  // Output port register, loaded at the edge that begins phase 3
  // ------------------------------------------------------------------------

  logic deliver;
  logic qinv_held;
  logic [3:0] delivered;

  assign deliver = frame_valid && (ending_phase == 2'd2);

  // QINV is written at any clk_fs count, so the output register reads a
  // copy taken at each step to 4p + 1, three clk_fs cycles before the next
  // clk_q edge. I and Q of one output therefore always see one setting.
  always_ff @(posedge clk_fs) begin
    if (count[1:0] == 2'd0) begin
      qinv_held <= qinv;
    end
  end

  // Q sign inverted on valid outputs only
  assign delivered = {nibble[3:2], nibble[1] ^ qinv_held, nibble[0]};

  always_ff @(posedge clk_q) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_iq    <= 4'd0;
    end else begin
      out_valid <= deliver;
      out_iq    <= deliver ? delivered : 4'd0;
    end
  end

  // Held phase of the window settings: never loaded at a clk_q rising edge,
  // and unchanged in the three clk_fs cycles before the step to 4
  assert property (@(posedge clk_fs) disable iff (!rst_n) $fell(count[1]) |->
                   $stable({window_length, target, step, start_threshold}));
  // Judged only after a plain count step, so that the first sample after a
  // random start, whose past value means nothing, is never judged.
  assert property (@(posedge clk_fs) disable iff (!rst_n)
                   ((count inside {4'd2, 4'd3, 4'd4}) && ($past(count) == count - 4'd1)) |->
                   $stable({window_length, target, step, start_threshold}));

  // Held copy of QINV: the same rule, at every clk_q edge and in the three
  // clk_fs cycles before it
  assert property (@(posedge clk_fs) disable iff (!rst_n) $fell(count[1]) |-> $stable(qinv_held));
  assert property (@(posedge clk_fs) disable iff (!rst_n)
                   ((count[1:0] inside {2'd2, 2'd3, 2'd0}) && ($past(count) == count - 4'd1)) |->
                   $stable(qinv_held));

endmodule
