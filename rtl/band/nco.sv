// ===========================================================================
// nco.sv : 32-bit phase accumulator with strobed phase and frequency
// ===========================================================================

module nco (
  input  logic        clk_fs,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        scan_en,
  input  logic [31:0] freq_pending,
  input  logic [31:0] phase_pending,
  input  logic        phase_write,
  output logic        armed,
  output logic [9:0]  phase0,
  output logic [9:0]  phase1
);

  // Kogge-Stone sum, carry-in 0
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          next_generate[bit_index]  = generate_bits[bit_index]
                                    | (propagate_bits[bit_index] & generate_bits[bit_index - (1 << level)]);
          next_propagate[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - (1 << level)];
        end else begin
          next_generate[bit_index]  = generate_bits[bit_index];
          next_propagate[bit_index] = propagate_bits[bit_index];
        end
      end
      generate_bits  = next_generate;
      propagate_bits = next_propagate;
    end
    return half_sum ^ {generate_bits[30:0], 1'b0};
  endfunction

  // ------------------------------------------------------------------------
  // Strobe
  // ------------------------------------------------------------------------

  logic strobe_port;
  logic strobe_late;

  // The port register is high while the counter holds 14. One more cycle
  // puts the load at the step to 0, where the accumulator takes the phase
  // of the first pair of the frame.
  always_ff @(posedge clk_fs) begin
    strobe_port <= strobe;
    strobe_late <= strobe_port;
  end

  // ------------------------------------------------------------------------
  // Phase loop
  // ------------------------------------------------------------------------

  logic [31:0] accumulator;
  logic [31:0] freq;
  logic [31:0] step_sum;

  assign step_sum = prefix_add(accumulator, {freq[30:0], 1'b0});

  always_ff @(posedge clk_fs) begin
    if (!rst_n) begin
      accumulator <= 32'd0;
      armed       <= 1'b0;
    end else begin
      if (strobe_late && armed) begin
        accumulator <= phase_pending;
      end else begin
        accumulator <= step_sum;
      end
      if (phase_write) begin
        armed <= 1'b1;
      end else if (strobe_late) begin
        armed <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frequency word in effect
  // ------------------------------------------------------------------------

  // The gates open at the strobe and in reset
  logic clk_freq_low_gated;
  logic clk_freq_high_gated;

  clock_gate u_cg_freq_low (
    .clk_in      (clk_fs),
    .enable      (strobe_late || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_freq_low_gated)
  );

  clock_gate u_cg_freq_high (
    .clk_in      (clk_fs),
    .enable      (strobe_late || !rst_n),
    .test_enable (scan_en),
    .clk_out     (clk_freq_high_gated)
  );

  always_ff @(posedge clk_freq_low_gated) begin
    if (!rst_n) begin
      freq[15:0] <= 16'd0;
    end else if (strobe_late) begin
      freq[15:0] <= freq_pending[15:0];
    end
  end

  always_ff @(posedge clk_freq_high_gated) begin
    if (!rst_n) begin
      freq[31:16] <= 16'd0;
    end else if (strobe_late) begin
      freq[31:16] <= freq_pending[31:16];
    end
  end

  // ------------------------------------------------------------------------
  // Table phases of both samples
  // ------------------------------------------------------------------------

  logic [31:0] sample1_phase;

  assign sample1_phase = prefix_add(accumulator, freq);

  always_ff @(posedge clk_fs) begin
    phase0 <= accumulator[31:22];
    phase1 <= sample1_phase[31:22];
  end

endmodule
