// ===========================================================================
// reg_bridge.sv : register handshake to clk_fs, top registers, band bus
// ===========================================================================

module reg_bridge (
  input  logic              clk_cfg,
  input  logic              port_reset,
  input  logic              scan_en,
  input  logic              sample_busy_cfg,
  input  logic              start,
  input  logic              write,
  input  logic [8:0]        address,
  input  logic [31:0]       write_data,
  output logic              done,
  output logic              error,
  output logic              idle,
  output logic [31:0]       read_data,
  input  logic              clk_fs,
  input  logic              sample_reset,
  input  logic              divided_load,
  input  logic [1:0]        command_pending,
  input  logic [5:0]        agc_word,
  input  logic [7:0][16:0]  agc_hist,
  input  logic [3:0][31:0]  bus_rdata,
  output logic [3:0]        bus_we,
  output logic [3:0]        bus_re,
  output logic [3:0][5:0]   bus_addr,
  output logic [3:0][31:0]  bus_wdata,
  output logic [3:0]        band_run,
  output logic [3:0]        divided_run,
  output logic [3:0][5:0]   divided_set,
  output logic [7:0]        divided_lane_select,
  output logic              resync_write,
  output logic              strobe_write,
  output logic              agc_enable,
  output logic [5:0]        agc_manual,
  output logic [15:0]       agc_window,
  output logic [16:0]       agc_target,
  output logic [2:0]        agc_upper,
  output logic [3:0]        agc_step,
  output logic [7:0]        agc_holdoff
);

  // -------------------------------------------------------------------------
  // Request side, clk_cfg
  // -------------------------------------------------------------------------

  logic        request;
  logic        acknowledge;
  logic        acknowledge_cfg;
  logic        held_write;
  logic [8:0]  held_address;
  logic [31:0] held_data;

  // Held registers have no reset, so a port reset never moves an access
  // that the sample side is still performing. Their gates open on the
  // start alone.
  logic clk_held_address_gated;
  logic clk_held_data_low_gated;
  logic clk_held_data_high_gated;

  clock_gate u_cg_held_address (
    .clk_in      (clk_cfg),
    .enable      (start),
    .test_enable (scan_en),
    .clk_out     (clk_held_address_gated)
  );

  clock_gate u_cg_held_data_low (
    .clk_in      (clk_cfg),
    .enable      (start),
    .test_enable (scan_en),
    .clk_out     (clk_held_data_low_gated)
  );

  clock_gate u_cg_held_data_high (
    .clk_in      (clk_cfg),
    .enable      (start),
    .test_enable (scan_en),
    .clk_out     (clk_held_data_high_gated)
  );

  always_ff @(posedge clk_held_address_gated) begin
    if (start) begin
      held_write   <= write;
      held_address <= address;
    end
  end

  always_ff @(posedge clk_held_data_low_gated) begin
    if (start) begin
      held_data[15:0] <= write_data[15:0];
    end
  end

  always_ff @(posedge clk_held_data_high_gated) begin
    if (start) begin
      held_data[31:16] <= write_data[31:16];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (port_reset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (done)
      request <= 1'b0;
  end

  sync_cell u_acknowledge_sync (
    .clk      (clk_cfg),
    .data_in  (acknowledge),
    .data_out (acknowledge_cfg)
  );

  // A sample-side reset ends the access with an error
  assign done  = request && (acknowledge_cfg || sample_busy_cfg);
  assign error = sample_busy_cfg;
  assign idle  = !request && !acknowledge_cfg;

  // -------------------------------------------------------------------------
  // Acknowledge side, clk_fs
  // -------------------------------------------------------------------------

  logic            request_fs;
  logic            armed;
  logic            band_wait;
  logic [1:0]      wait_count;
  logic            take;
  logic            band_target;
  logic [1:0]      band_select;
  logic            top_write;
  logic [3:0]      run;
  logic [3:0][5:0] set;
  logic [7:0]      lane_select;

  sync_cell u_request_sync (
    .clk      (clk_fs),
    .data_in  (request),
    .data_out (request_fs)
  );

  assign band_target = held_address[8];
  assign band_select = held_address[7:6];
  assign top_write   = take && !band_target && held_write;

  // A request cut by a reset is never replayed
  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      armed <= 1'b0;
    else if (!request_fs)
      armed <= 1'b1;
  end

  // Registered so that the wide launch and register enables start at a flop
  always_ff @(posedge clk_fs) begin
    if (sample_reset)
      take <= 1'b0;
    else
      take <= request_fs && armed && !acknowledge && !band_wait && !take;
  end

  // Band read data is taken at the fourth edge after the launch
  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      band_wait   <= 1'b0;
      wait_count  <= '0;
      acknowledge <= 1'b0;
    end else if (take && band_target) begin
      band_wait   <= 1'b1;
      wait_count  <= '0;
    end else if (band_wait) begin
      wait_count  <= wait_count + 2'd1;
      if (wait_count == 2'd3) begin
        band_wait   <= 1'b0;
        acknowledge <= 1'b1;
      end
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_fs) begin
      acknowledge <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Band register bus launch
  // -------------------------------------------------------------------------

  logic bus_load;

  assign bus_load = take && band_target;

  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      bus_we    <= '0;
      bus_re    <= '0;
      band_run  <= '0;
    end else begin
      for (int band = 0; band < 4; band++) begin
        bus_we[band] <= take && band_target && held_write && (band_select == 2'(band));
        bus_re[band] <= take && band_target && !held_write && (band_select == 2'(band));
      end
      band_run <= run;
    end
  end

  // Address and data of every band load together. Two gates a band, open
  // at the launch and in reset: the address with the low half of the
  // data, and the high half.
  for (genvar band = 0; band < 4; band++) begin : g_bus
    logic clk_bus_low_gated;
    logic clk_bus_high_gated;

    clock_gate u_cg_bus_low (
      .clk_in      (clk_fs),
      .enable      (bus_load || sample_reset),
      .test_enable (scan_en),
      .clk_out     (clk_bus_low_gated)
    );

    clock_gate u_cg_bus_high (
      .clk_in      (clk_fs),
      .enable      (bus_load || sample_reset),
      .test_enable (scan_en),
      .clk_out     (clk_bus_high_gated)
    );

    always_ff @(posedge clk_bus_low_gated) begin
      if (sample_reset) begin
        bus_addr[band]        <= '0;
        bus_wdata[band][15:0] <= '0;
      end else if (bus_load) begin
        bus_addr[band]        <= held_address[5:0];
        bus_wdata[band][15:0] <= held_data[15:0];
      end
    end

    always_ff @(posedge clk_bus_high_gated) begin
      if (sample_reset) begin
        bus_wdata[band][31:16] <= '0;
      end else if (bus_load) begin
        bus_wdata[band][31:16] <= held_data[31:16];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Top registers
  // -------------------------------------------------------------------------

  // Registers of fewer than 8 bits
  always_ff @(posedge clk_fs) begin
    if (sample_reset) begin
      run         <= '0;
      agc_enable  <= 1'b0;
      agc_manual  <= 6'h20;
      agc_upper   <= 3'd6;
    end else if (top_write) begin
      case (held_address[4:0])
        5'h01: run <= held_data[3:0];
        5'h08: begin
          agc_enable <= held_data[0];
          agc_manual <= held_data[13:8];
        end
        5'h0B: agc_upper <= held_data[2:0];
        default: ;
      endcase
    end
  end

  // Gated registers, each gate open at its register's write and in reset
  logic write_set;
  logic write_lane_select;
  logic write_agc_window;
  logic write_agc_target;
  logic write_agc_fast;
  logic clk_set_gated;
  logic clk_lane_select_gated;
  logic clk_agc_window_gated;
  logic clk_agc_target_gated;
  logic clk_agc_fast_gated;

  assign write_set         = top_write && (held_address[4:0] == 5'h02);
  assign write_lane_select = top_write && (held_address[4:0] == 5'h03);
  assign write_agc_window  = top_write && (held_address[4:0] == 5'h09);
  assign write_agc_target  = top_write && (held_address[4:0] == 5'h0A);
  assign write_agc_fast    = top_write && (held_address[4:0] == 5'h0C);

  clock_gate u_cg_set (
    .clk_in      (clk_fs),
    .enable      (write_set || sample_reset),
    .test_enable (scan_en),
    .clk_out     (clk_set_gated)
  );

  clock_gate u_cg_lane_select (
    .clk_in      (clk_fs),
    .enable      (write_lane_select || sample_reset),
    .test_enable (scan_en),
    .clk_out     (clk_lane_select_gated)
  );

  clock_gate u_cg_agc_window (
    .clk_in      (clk_fs),
    .enable      (write_agc_window || sample_reset),
    .test_enable (scan_en),
    .clk_out     (clk_agc_window_gated)
  );

  clock_gate u_cg_agc_target (
    .clk_in      (clk_fs),
    .enable      (write_agc_target || sample_reset),
    .test_enable (scan_en),
    .clk_out     (clk_agc_target_gated)
  );

  clock_gate u_cg_agc_fast (
    .clk_in      (clk_fs),
    .enable      (write_agc_fast || sample_reset),
    .test_enable (scan_en),
    .clk_out     (clk_agc_fast_gated)
  );

  always_ff @(posedge clk_set_gated) begin
    if (sample_reset)
      set <= '0;
    else if (write_set)
      set <= {held_data[29:24], held_data[21:16], held_data[13:8], held_data[5:0]};
  end

  always_ff @(posedge clk_lane_select_gated) begin
    if (sample_reset)
      lane_select <= 8'hE4;
    else if (write_lane_select)
      lane_select <= held_data[7:0];
  end

  always_ff @(posedge clk_agc_window_gated) begin
    if (sample_reset)
      agc_window <= 16'h0400;
    else if (write_agc_window)
      agc_window <= held_data[15:0];
  end

  always_ff @(posedge clk_agc_target_gated) begin
    if (sample_reset)
      agc_target <= 17'h00100;
    else if (write_agc_target)
      agc_target <= held_data[16:0];
  end

  always_ff @(posedge clk_agc_fast_gated) begin
    if (sample_reset) begin
      agc_step    <= 4'd4;
      agc_holdoff <= 8'h20;
    end else if (write_agc_fast) begin
      agc_step    <= held_data[3:0];
      agc_holdoff <= held_data[15:8];
    end
  end

  // Copies for the clk_q logic, reset too only away from clk_q edges. The
  // reset lies inside the load, so the gates open on the load alone: the
  // set words on one, the run bits and lane selects on the other.
  logic clk_divided_set_gated;
  logic clk_divided_lanes_gated;

  clock_gate u_cg_divided_set (
    .clk_in      (clk_fs),
    .enable      (divided_load),
    .test_enable (scan_en),
    .clk_out     (clk_divided_set_gated)
  );

  clock_gate u_cg_divided_lanes (
    .clk_in      (clk_fs),
    .enable      (divided_load),
    .test_enable (scan_en),
    .clk_out     (clk_divided_lanes_gated)
  );

  always_ff @(posedge clk_divided_set_gated) begin
    if (divided_load) begin
      if (sample_reset)
        divided_set <= '0;
      else
        divided_set <= set;
    end
  end

  always_ff @(posedge clk_divided_lanes_gated) begin
    if (divided_load) begin
      if (sample_reset) begin
        divided_run         <= '0;
        divided_lane_select <= 8'hE4;
      end else begin
        divided_run         <= run;
        divided_lane_select <= lane_select;
      end
    end
  end

  assign resync_write = top_write && (held_address[4:0] == 5'h04) && held_data[0];
  assign strobe_write = top_write && (held_address[4:0] == 5'h04) && held_data[1];

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] top_value;

  always_comb begin
    top_value = '0;
    case (held_address[4:0])
      5'h00: top_value = 32'h4B44_4443;
      5'h01: top_value = {28'd0, run};
      5'h02: top_value = {2'd0, set[3], 2'd0, set[2], 2'd0, set[1], 2'd0, set[0]};
      5'h03: top_value = {24'd0, lane_select};
      5'h05: top_value = {30'd0, command_pending};
      5'h08: top_value = {18'd0, agc_manual, 7'd0, agc_enable};
      5'h09: top_value = {16'd0, agc_window};
      5'h0A: top_value = {15'd0, agc_target};
      5'h0B: top_value = {29'd0, agc_upper};
      5'h0C: top_value = {16'd0, agc_holdoff, 4'd0, agc_step};
      5'h0D: top_value = {26'd0, agc_word};
      5'h10, 5'h11, 5'h12, 5'h13,
      5'h14, 5'h15, 5'h16, 5'h17: top_value = {15'd0, agc_hist[held_address[2:0]]};
      default: top_value = '0;
    endcase
  end

  // No reset: the word must stay put while its acknowledge crosses to
  // clk_cfg, and a sample-side reset may fall in that window. Two gates,
  // open at either load.
  logic read_load;
  logic clk_read_data_low_gated;
  logic clk_read_data_high_gated;

  assign read_load = (take && !band_target) || (band_wait && (wait_count == 2'd3));

  clock_gate u_cg_read_data_low (
    .clk_in      (clk_fs),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_out     (clk_read_data_low_gated)
  );

  clock_gate u_cg_read_data_high (
    .clk_in      (clk_fs),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_out     (clk_read_data_high_gated)
  );

  always_ff @(posedge clk_read_data_low_gated) begin
    if (take && !band_target)
      read_data[15:0] <= top_value[15:0];
    else if (band_wait && (wait_count == 2'd3))
      read_data[15:0] <= bus_rdata[band_select][15:0];
  end

  always_ff @(posedge clk_read_data_high_gated) begin
    if (take && !band_target)
      read_data[31:16] <= top_value[31:16];
    else if (band_wait && (wait_count == 2'd3))
      read_data[31:16] <= bus_rdata[band_select][31:16];
  end

endmodule
