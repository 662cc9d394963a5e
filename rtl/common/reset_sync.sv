// ===========================================================================
// reset_sync.sv : two-stage synchronizer for a low-active reset pin
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Plain flip-flops: ASAP7 scan cells have no reset pin, so the pin is
  // sampled like any asynchronous level and assertion is synchronous too.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
