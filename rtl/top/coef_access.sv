// ===========================================================================
// coef_access.sv : staging registers and SRAM row command
// ===========================================================================

module coef_access (
  input  logic              clk_cfg,
  input  logic              port_reset,
  input  logic              scan_en,
  input  logic              sample_busy_cfg,
  input  logic [3:0]        staging_write,
  input  logic [31:0]       write_data,
  input  logic              command_start,
  output logic              command_done,
  output logic              command_error,
  output logic              command_idle,
  output logic [127:0]      staging,
  output logic [16:0]       command_value,
  input  logic              clk_q,
  input  logic              divided_reset,
  input  logic [3:0]        run,
  input  logic [3:0][127:0] ram_read_data,
  output logic [3:0]        access_enable,
  output logic              access_write,
  output logic [7:0]        access_row
);

  // -------------------------------------------------------------------------
  // Command side, clk_cfg
  // -------------------------------------------------------------------------

  logic         request;
  logic         acknowledge;
  logic         acknowledge_cfg;
  logic         access_error;
  logic [127:0] read_hold;
  logic         held_write;
  logic [1:0]   held_band;
  logic [7:0]   held_row;

  // Held command has no reset; the row and data stay put for the SRAM port
  logic clk_held_command_gated;

  clock_gate u_cg_held_command (
    .clk_in      (clk_cfg),
    .enable      (command_start),
    .test_enable (scan_en),
    .clk_out     (clk_held_command_gated)
  );

  always_ff @(posedge clk_held_command_gated) begin
    if (command_start) begin
      held_write <= write_data[16];
      held_band  <= write_data[9:8];
      held_row   <= write_data[7:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (port_reset)
      request <= 1'b0;
    else if (command_start)
      request <= 1'b1;
    else if (command_done)
      request <= 1'b0;
  end

  sync_cell u_acknowledge_sync (
    .clk      (clk_cfg),
    .data_in  (acknowledge),
    .data_out (acknowledge_cfg)
  );

  assign command_done  = request && (acknowledge_cfg || sample_busy_cfg);
  assign command_error = sample_busy_cfg || access_error;
  assign command_idle  = !request && !acknowledge_cfg;

  logic clk_command_value_gated;

  clock_gate u_cg_command_value (
    .clk_in      (clk_cfg),
    .enable      ((command_done && !command_error) || port_reset),
    .test_enable (scan_en),
    .clk_out     (clk_command_value_gated)
  );

  always_ff @(posedge clk_command_value_gated) begin
    if (port_reset)
      command_value <= '0;
    else if (command_done && !command_error)
      command_value <= {held_write, 6'd0, held_band, held_row};
  end

  // Staging words have no reset. Two gates a word, open at its write and at
  // a completed row read.
  logic read_back;

  assign read_back = command_done && !command_error && !held_write;

  for (genvar word = 0; word < 4; word++) begin : g_staging
    logic clk_staging_low_gated;
    logic clk_staging_high_gated;

    clock_gate u_cg_staging_low (
      .clk_in      (clk_cfg),
      .enable      (staging_write[word] || read_back),
      .test_enable (scan_en),
      .clk_out     (clk_staging_low_gated)
    );

    clock_gate u_cg_staging_high (
      .clk_in      (clk_cfg),
      .enable      (staging_write[word] || read_back),
      .test_enable (scan_en),
      .clk_out     (clk_staging_high_gated)
    );

    always_ff @(posedge clk_staging_low_gated) begin
      if (staging_write[word])
        staging[32*word +: 16] <= write_data[15:0];
      else if (read_back)
        staging[32*word +: 16] <= read_hold[32*word +: 16];
    end

    always_ff @(posedge clk_staging_high_gated) begin
      if (staging_write[word])
        staging[32*word + 16 +: 16] <= write_data[31:16];
      else if (read_back)
        staging[32*word + 16 +: 16] <= read_hold[32*word + 16 +: 16];
    end
  end

  // -------------------------------------------------------------------------
  // Row access side, clk_q
  // -------------------------------------------------------------------------

  logic request_q;
  logic armed;
  logic reading;
  logic take;

  sync_cell u_request_sync (
    .clk      (clk_q),
    .data_in  (request),
    .data_out (request_q)
  );

  assign take       = request_q && armed && !acknowledge && !reading && (access_enable == 4'd0);
  assign access_row = held_row;

  always_ff @(posedge clk_q) begin
    if (divided_reset)
      armed <= 1'b0;
    else if (!request_q)
      armed <= 1'b1;
  end

  // A running band's SRAM belongs to its sequencer
  always_ff @(posedge clk_q) begin
    if (divided_reset) begin
      access_enable <= '0;
      access_write  <= 1'b0;
      reading       <= 1'b0;
      acknowledge   <= 1'b0;
    end else if (take) begin
      if (run[held_band]) begin
        acknowledge <= 1'b1;
      end else begin
        access_enable[held_band] <= 1'b1;
        access_write             <= held_write;
      end
    end else if (access_enable != 4'd0) begin
      access_enable <= '0;
      if (access_write)
        acknowledge <= 1'b1;
      else
        reading <= 1'b1;
    end else if (reading) begin
      reading     <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!request_q) begin
      acknowledge <= 1'b0;
    end
  end

  // No reset, like the read data below: a divided reset can fall while the
  // acknowledge of a refused command still crosses to clk_cfg.
  always_ff @(posedge clk_q) begin
    if (take)
      access_error <= run[held_band];
  end

  // Held stable while the acknowledge is high. No reset, so the gates open
  // on the read alone, one for every 16 bits.
  for (genvar slice = 0; slice < 8; slice++) begin : g_read_hold
    logic clk_read_hold_gated;

    clock_gate u_cg_read_hold (
      .clk_in      (clk_q),
      .enable      (reading),
      .test_enable (scan_en),
      .clk_out     (clk_read_hold_gated)
    );

    always_ff @(posedge clk_read_hold_gated) begin
      if (reading)
        read_hold[16*slice +: 16] <= ram_read_data[held_band][16*slice +: 16];
    end
  end

endmodule
