// ===========================================================================
// sample_pipe.sv : equal-latency sample pipeline to the bands
// ===========================================================================

module sample_pipe (
  input  logic            clk_fs,
  input  logic            sample_reset,
  input  logic [7:0]      sample0,
  input  logic [7:0]      sample1,
  input  logic            overrange,
  output logic [3:0][7:0] band_data0,
  output logic [3:0][7:0] band_data1,
  output logic [3:0]      band_ovr
);

  // -------------------------------------------------------------------------
  // Strip pipeline register
  // -------------------------------------------------------------------------

  logic [7:0] pipe_data0;
  logic [7:0] pipe_data1;
  logic       pipe_ovr;

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      pipe_data0 <= '0;
      pipe_data1 <= '0;
      pipe_ovr   <= 1'b0;
    end else begin
      pipe_data0 <= sample0;
      pipe_data1 <= sample1;
      pipe_ovr   <= overrange;
    end
  end

  // -------------------------------------------------------------------------
  // Band launch registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      band_data0 <= '0;
      band_data1 <= '0;
      band_ovr   <= '0;
    end else begin
      band_data0 <= {4{pipe_data0}};
      band_data1 <= {4{pipe_data1}};
      band_ovr   <= {4{pipe_ovr}};
    end
  end

endmodule
