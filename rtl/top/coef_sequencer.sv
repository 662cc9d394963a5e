// ===========================================================================
// coef_sequencer.sv : commutated SRAM row address per running band
// ===========================================================================

module coef_sequencer (
  input  logic            clk_q,
  input  logic            divided_reset,
  input  logic            scan_en,
  input  logic [3:0]      run,
  input  logic [3:0][5:0] set,
  input  logic [1:0]      row_phase,
  output logic [3:0]      sequence_enable,
  output logic [3:0][7:0] sequence_row
);

  // The set is sampled with row 0 of the frame, so an output uses one set
  logic take_set;

  assign take_set = (row_phase == 2'd0);

  // -------------------------------------------------------------------------
  // Per-band address
  // -------------------------------------------------------------------------

  // The read port stays on for eight clk_q cycles after run falls, so the
  // band's last frame before it stops never captures an idle SRAM output.
  logic [3:0][5:0] held_set;
  logic [3:0][2:0] linger;

  always_ff @(posedge clk_q) begin
    if (divided_reset) begin
      linger          <= '0;
      sequence_enable <= '0;
      sequence_row    <= '0;
    end else begin
      for (int band = 0; band < 4; band++) begin
        if (run[band])
          linger[band] <= 3'd7;
        else if (linger[band] != 3'd0)
          linger[band] <= linger[band] - 3'd1;
        sequence_enable[band] <= run[band] || (linger[band] != 3'd0);
        sequence_row[band] <= {take_set ? set[band] : held_set[band], row_phase};
      end
    end
  end

  // Held sets, gated open at the set sample and in reset
  logic clk_held_set_gated;

  clock_gate u_cg_held_set (
    .clk_in      (clk_q),
    .enable      (take_set || divided_reset),
    .test_enable (scan_en),
    .clk_out     (clk_held_set_gated)
  );

  always_ff @(posedge clk_held_set_gated) begin
    if (divided_reset) begin
      held_set <= '0;
    end else begin
      for (int band = 0; band < 4; band++) begin
        if (take_set)
          held_set[band] <= set[band];
      end
    end
  end

endmodule
