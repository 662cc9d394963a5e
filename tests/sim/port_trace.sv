// ===========================================================================
// port_trace.sv : output trace of every band and the top per clk_fs edge
// ===========================================================================

module port_trace #(
  parameter int WIDTH = 1
) (
  input logic             clk_fs,
  input logic [WIDTH-1:0] outputs
);

  always @(posedge clk_fs) $display("TRACE %0t %m %h", $time, outputs);

endmodule

`ifdef DDC16
`define TRACE_TOP  ddc16_top
`define TRACE_BAND ddc16_band
`else
`define TRACE_TOP  ddc_top
`define TRACE_BAND ddc_band
`endif

bind `TRACE_TOP port_trace #(.WIDTH (72)) u_trace (
  .clk_fs  (clk_fs),
  .outputs ({att_word, clk_att, lane_clk, lane0_iq, lane1_iq, lane2_iq, lane3_iq,
             lane0_valid, lane1_valid, lane2_valid, lane3_valid, cfg_ack, cfg_err, cfg_rdata,
             scan_out})
);

bind `TRACE_BAND port_trace #(.WIDTH (39)) u_trace (
  .clk_fs  (clk_fs),
  .outputs ({bus_rdata, out_iq, out_valid, scan_out})
);
