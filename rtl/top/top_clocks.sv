// ===========================================================================
// top_clocks.sv : top divider, reset sequence, sync and strobe issue
// ===========================================================================

module top_clocks (
  input  logic       clk_fs,
  input  logic       clk_cfg_pin,
  input  logic       rst_fs_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  input  logic       resync_write,
  input  logic       strobe_write,
  output logic       clk_q,
  output logic       clk_cfg,
  output logic [3:0] count,
  output logic       divided_load,
  output logic [1:0] row_phase,
  output logic       capture_reset,
  output logic       agc_reset,
  output logic       bridge_reset,
  output logic       divided_reset,
  output logic       sample_busy,
  output logic       sample_busy_cfg,
  output logic       port_reset,
  output logic       window_start,
  output logic [1:0] command_pending,
  output logic [3:0] band_rst_n,
  output logic [3:0] band_sync,
  output logic [3:0] band_strobe
);

  // -------------------------------------------------------------------------
  // Clock selection
  // -------------------------------------------------------------------------

  logic clk_q_divided;

  clock_mux u_clk_q_mux (
    .clk_func    (clk_q_divided),
    .clk_test    (clk_fs),
    .select_test (test_mode),
    .clk_out     (clk_q)
  );

  clock_mux u_clk_cfg_mux (
    .clk_func    (clk_cfg_pin),
    .clk_test    (clk_fs),
    .select_test (test_mode),
    .clk_out     (clk_cfg)
  );

  // -------------------------------------------------------------------------
  // Sample-side reset stretch and release sequence
  // -------------------------------------------------------------------------

  logic       fs_reset_n;
  logic       sample_reset;
  logic [6:0] stretch_count;
  logic [5:0] release_count;
  logic       release_start;

  reset_sync u_fs_reset_sync (
    .clk        (clk_fs),
    .rst_n_raw  (rst_fs_n),
    .rst_n_sync (fs_reset_n)
  );

  always_ff @(posedge clk_fs) begin
    if (!fs_reset_n)
      stretch_count <= '0;
    else if (!stretch_count[6])
      stretch_count <= stretch_count + 7'd1;
  end

  // One copy per unit group bounds the fan-out; all release at one edge
  always_ff @(posedge clk_fs) begin
    sample_reset  <= !fs_reset_n || !stretch_count[6];
    capture_reset <= !fs_reset_n || !stretch_count[6];
    agc_reset     <= !fs_reset_n || !stretch_count[6];
    bridge_reset  <= !fs_reset_n || !stretch_count[6];
  end

  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      release_count <= '0;
    else if (release_count != 6'd63)
      release_count <= release_count + 6'd1;
  end

  assign release_start = !sample_reset && (release_count == 6'd0);

  always_ff @(posedge clk_fs) begin
    sample_busy  <= !fs_reset_n || sample_reset || !release_count[5];
    window_start <= !sample_reset && (release_count == 6'd7);
  end

  // -------------------------------------------------------------------------
  // Command pending flags
  // -------------------------------------------------------------------------

  logic resync_pending;
  logic strobe_pending;
  logic resync_now;
  logic strobe_now;

  assign resync_now = resync_pending && (count == 4'd11);
  assign strobe_now = strobe_pending && !resync_pending && (count == 4'd11);

  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      resync_pending <= 1'b0;
    else if (resync_now)
      resync_pending <= 1'b0;
    else if (resync_write)
      resync_pending <= 1'b1;
  end

  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      strobe_pending <= 1'b0;
    else if (strobe_now)
      strobe_pending <= 1'b0;
    else if (strobe_write)
      strobe_pending <= 1'b1;
  end

  assign command_pending = {strobe_pending, resync_pending};

  // -------------------------------------------------------------------------
  // Sync and strobe issue
  // -------------------------------------------------------------------------

  // The issue path has no reset: a reset that returns during the release
  // sync must not cut it short, or a divided clock would get a short period.
  logic [1:0] sync_left;
  logic       sync_issue;
  logic       strobe_issue;
  logic       sync_relay;
  logic       sync_load;

  always_ff @(posedge clk_fs) begin
    if (release_start)
      sync_left <= 2'd3;
    else if (sync_left != 2'd0)
      sync_left <= sync_left - 2'd1;
  end

  always_ff @(posedge clk_fs) begin
    sync_issue   <= release_start || (sync_left != 2'd0) || resync_now;
    strobe_issue <= strobe_now;
    sync_relay   <= sync_issue;
    sync_load    <= sync_relay;
  end

  // Band launch registers
  always_ff @(posedge clk_fs) begin
    band_sync   <= {4{sync_issue}};
    band_strobe <= {4{strobe_issue}};
    band_rst_n  <= {4{!sample_reset}};
  end

  // -------------------------------------------------------------------------
  // Divider
  // -------------------------------------------------------------------------

  logic [3:0] count_next;

  assign count_next = sync_load ? 4'd15 : count + 4'd1;

  always_ff @(posedge clk_fs) begin
    count         <= count_next;
    clk_q_divided <= !count_next[1];
    divided_load  <= (count_next[1:0] == 2'd1);
  end

  // -------------------------------------------------------------------------
  // Values handed to the clk_q logic
  // -------------------------------------------------------------------------

  // clk_fs registers read on clk_q change only at the edge that steps the
  // counter to 4p + 2. A clk_q flop then sees the same value in a zero-delay
  // simulation as behind the balanced tree, where it takes the old one.
  always_ff @(posedge clk_fs) begin
    if (divided_load) begin
      row_phase     <= count_next[3:2] + 2'd3;
      divided_reset <= sample_reset || (release_count < 6'd24);
    end
  end

  // -------------------------------------------------------------------------
  // Register-port reset and status
  // -------------------------------------------------------------------------

  logic port_reset_n;

  reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n_raw  (rst_cfg_n),
    .rst_n_sync (port_reset_n)
  );

  assign port_reset = !port_reset_n;

  sync_cell u_busy_sync (
    .clk      (clk_cfg),
    .data_in  (sample_busy),
    .data_out (sample_busy_cfg)
  );

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // A rise is at least four clk_fs cycles after the previous one
  lane_clock_period : assert property (
    @(posedge clk_fs) disable iff (test_mode)
    $rose(clk_q_divided) |-> !($past(clk_q_divided, 2) && !$past(clk_q_divided, 3))
                          && !($past(clk_q_divided, 3) && !$past(clk_q_divided, 4))
  );

  first_window_on_wrap : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n)
    window_start |-> (count == 4'd0)
  );

  resync_on_natural_step : assert property (
    @(posedge clk_fs) disable iff (test_mode || !rst_fs_n || (sample_busy !== 1'b0))
    sync_load |-> (count == 4'd14)
  );

endmodule
