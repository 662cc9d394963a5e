// ===========================================================================
// output_mux.sv : lane source selection and lane registers
// ===========================================================================

module output_mux (
  input  logic            lane_clk,
  input  logic            divided_reset,
  input  logic [7:0]      lane_select,
  input  logic [3:0][3:0] band_out_iq,
  input  logic [3:0]      band_out_valid,
  output logic [3:0][3:0] lane_iq,
  output logic [3:0]      lane_valid
);

  always_ff @(posedge lane_clk) begin
    if (divided_reset) begin
      lane_iq    <= '0;
      lane_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_iq[lane]    <= band_out_iq[lane_select[2*lane +: 2]];
        lane_valid[lane] <= band_out_valid[lane_select[2*lane +: 2]];
      end
    end
  end

endmodule
