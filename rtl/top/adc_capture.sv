// ===========================================================================
// adc_capture.sv : ADC sample and overrange input registers
// ===========================================================================

module adc_capture (
  input  logic       clk_fs,
  input  logic       sample_reset,
  input  logic [7:0] adc_data0,
  input  logic [7:0] adc_data1,
  input  logic       adc_ovr,
  output logic [7:0] sample0,
  output logic [7:0] sample1,
  output logic       overrange
);

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      sample0   <= '0;
      sample1   <= '0;
      overrange <= 1'b0;
    end else begin
      sample0   <= adc_data0;
      sample1   <= adc_data1;
      overrange <= adc_ovr;
    end
  end

endmodule
