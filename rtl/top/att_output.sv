// ===========================================================================
// att_output.sv : attenuator word register and forwarded clock
// ===========================================================================

module att_output (
  input  logic       clk_fs,
  input  logic       sample_reset,
  input  logic [5:0] word,
  output logic [5:0] att_word,
  output logic       clk_att
);

  // Forwarded clock shares its buffer with the word register
  assign clk_att = clk_fs;

  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      att_word <= 6'd32;
    else
      att_word <= word;
  end

endmodule
