// ===========================================================================
// reg_port.sv : register port slave and address decode
// ===========================================================================

module reg_port (
  input  logic         clk_cfg,
  input  logic         port_reset,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  input  logic         sample_busy_cfg,
  output logic         bridge_start,
  input  logic         bridge_done,
  input  logic         bridge_error,
  input  logic         bridge_idle,
  input  logic [31:0]  bridge_read_data,
  output logic [3:0]   staging_write,
  output logic         command_start,
  input  logic         command_done,
  input  logic         command_error,
  input  logic         command_idle,
  input  logic [127:0] staging,
  input  logic [16:0]  command_value
);

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  logic       top_valid;
  logic       top_read_only;
  logic       band_valid;
  logic       band_read_only;
  logic       staging_select;
  logic       command_select;
  logic       sample_target;
  logic       local_answer;
  logic       local_error;
  logic [5:0] band_offset;

  assign band_offset    = cfg_addr[5:0];
  assign band_valid     = (cfg_addr[11:8] == 4'h1) && (band_offset <= 6'h0A);
  assign band_read_only = (band_offset == 6'h03) || (band_offset == 6'h08);
  assign staging_select = (cfg_addr[11:2] == 10'h008);
  assign command_select = (cfg_addr == 12'h024);

  always_comb begin
    top_valid     = 1'b0;
    top_read_only = 1'b0;
    if (cfg_addr[11:5] == 7'd0) begin
      case (cfg_addr[4:0])
        5'h00, 5'h05, 5'h0D: begin
          top_valid     = 1'b1;
          top_read_only = 1'b1;
        end
        5'h01, 5'h02, 5'h03, 5'h04,
        5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C: top_valid = 1'b1;
        5'h10, 5'h11, 5'h12, 5'h13,
        5'h14, 5'h15, 5'h16, 5'h17: begin
          top_valid     = 1'b1;
          top_read_only = 1'b1;
        end
        default: ;
      endcase
    end
  end

  assign sample_target = top_valid || band_valid;

  // Answered on this side without a handshake
  always_comb begin
    local_error  = 1'b0;
    local_answer = 1'b1;
    if (!(sample_target || staging_select || command_select))
      local_error = 1'b1;
    else if (cfg_we && ((top_valid && top_read_only) || (band_valid && band_read_only)))
      local_error = 1'b1;
    else if (sample_busy_cfg && (sample_target || command_select))
      local_error = 1'b1;
    else if (sample_target || (command_select && cfg_we))
      local_answer = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Access sequence
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    BRIDGE,
    COMMAND,
    RELEASE
  } port_state_t;

  port_state_t state;
  logic [5:0]  drain_count;
  logic        answer;
  logic        accept;
  logic [31:0] local_value;

  assign accept        = (state == IDLE) && cfg_req;
  assign bridge_start  = accept && !local_answer && sample_target && bridge_idle;
  assign command_start = accept && !local_answer && command_select && command_idle;

  always_comb begin
    for (int word = 0; word < 4; word++)
      staging_write[word] = accept && !local_error && cfg_we && staging_select && (cfg_addr[1:0] == 2'(word));
  end

  always_comb begin
    local_value = '0;
    if (!local_error && !cfg_we) begin
      if (staging_select)
        local_value = staging[32*cfg_addr[1:0] +: 32];
      else if (command_select)
        local_value = {15'd0, command_value};
    end
  end

  // The reset reaches this logic two clk_cfg edges after the pin falls, so
  // an access cut by a reset of the minimum width can still be answered at
  // the edge before. The reset holds that answer off the pin.
  assign cfg_ack = answer && !port_reset;

  // Drain: 32 cycles, then both acknowledges low
  always_ff @(posedge clk_cfg) begin
    if (port_reset) begin
      state       <= DRAIN;
      drain_count <= '0;
      answer      <= 1'b0;
      cfg_err     <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      answer    <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
      case (state)
        DRAIN: begin
          if (!drain_count[5])
            drain_count <= drain_count + 6'd1;
          else if (bridge_idle && command_idle)
            state <= IDLE;
        end
        IDLE: begin
          if (accept && local_answer) begin
            answer    <= 1'b1;
            cfg_err   <= local_error;
            cfg_rdata <= local_value;
            state     <= RELEASE;
          end else if (bridge_start) begin
            state <= BRIDGE;
          end else if (command_start) begin
            state <= COMMAND;
          end
        end
        BRIDGE: begin
          if (bridge_done) begin
            answer    <= 1'b1;
            cfg_err   <= bridge_error;
            cfg_rdata <= (bridge_error || cfg_we) ? 32'd0 : bridge_read_data;
            state     <= RELEASE;
          end
        end
        COMMAND: begin
          if (command_done) begin
            answer  <= 1'b1;
            cfg_err <= command_error;
            state   <= RELEASE;
          end
        end
        RELEASE: begin
          if (!cfg_req)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
