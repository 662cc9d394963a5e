// ===========================================================================
// ddc_tb.sv : self-checking testbench of the channelizer top
// ===========================================================================

`timescale 1ns / 1ps

module ddc_tb;
  import ddc_model_pkg::*;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  // Clocks and resets start at their levels in the declaration, because an
  // initial assignment from a random start would give an edge at time 0.
  logic        clk_fs    = 1'b0;
  logic        clk_cfg   = 1'b0;
  logic        rst_fs_n  = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [7:0]  adc_data0;
  logic [7:0]  adc_data1;
  logic        adc_ovr;
  logic [5:0]  att_word;
  logic        clk_att;
  logic        lane_clk;
  logic [3:0]  lane0_iq;
  logic [3:0]  lane1_iq;
  logic [3:0]  lane2_iq;
  logic [3:0]  lane3_iq;
  logic        lane0_valid;
  logic        lane1_valid;
  logic        lane2_valid;
  logic        lane3_valid;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

`ifdef DDC16
  ddc16_top dut (
`else
  ddc_top dut (
`endif
    .clk_fs      (clk_fs),
    .rst_fs_n    (rst_fs_n),
    .adc_data0   (adc_data0),
    .adc_data1   (adc_data1),
    .adc_ovr     (adc_ovr),
    .att_word    (att_word),
    .clk_att     (clk_att),
    .lane_clk    (lane_clk),
    .lane0_iq    (lane0_iq),
    .lane1_iq    (lane1_iq),
    .lane2_iq    (lane2_iq),
    .lane3_iq    (lane3_iq),
    .lane0_valid (lane0_valid),
    .lane1_valid (lane1_valid),
    .lane2_valid (lane2_valid),
    .lane3_valid (lane3_valid),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_RUN        = 12'h001;
  localparam logic [11:0] A_SET        = 12'h002;
  localparam logic [11:0] A_LANE_SEL   = 12'h003;
  localparam logic [11:0] A_CMD        = 12'h004;
  localparam logic [11:0] A_CMD_STAT   = 12'h005;
  localparam logic [11:0] A_AGC_CTRL   = 12'h008;
  localparam logic [11:0] A_AGC_WINDOW = 12'h009;
  localparam logic [11:0] A_AGC_TARGET = 12'h00A;
  localparam logic [11:0] A_AGC_UPPER  = 12'h00B;
  localparam logic [11:0] A_AGC_FAST   = 12'h00C;
  localparam logic [11:0] A_AGC_WORD   = 12'h00D;
  localparam logic [11:0] A_AGC_HIST0  = 12'h010;
  localparam logic [11:0] A_COEF_DATA0 = 12'h020;
  localparam logic [11:0] A_COEF_CMD   = 12'h024;

  localparam int B_CTRL      = 'h00;
  localparam int B_FREQ      = 'h01;
  localparam int B_PHASE     = 'h02;
  localparam int B_NCO_STAT  = 'h03;
  localparam int B_QWIN      = 'h04;
  localparam int B_QTARGET   = 'h05;
  localparam int B_QSTEP     = 'h06;
  localparam int B_QTHR_INIT = 'h07;
  localparam int B_QTHR      = 'h08;
  localparam int B_STATUS    = 'h09;
  localparam int B_DIVTEST   = 'h0A;

  localparam logic [31:0] ID_VALUE = PART_ID;

  function automatic logic [11:0] band_addr(int band, int offset);
    return 12'(12'h100 + 12'h040 * band + offset);
  endfunction

  // ==========================================================================
  // Run control and failure count
  // ==========================================================================

  string test_name;
  real   period_ns;
  int    seed;
  int    error_count;
  int    unchecked_count;
  int    checked_runs;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 60) $display("BENCH FAIL: %0.3f ns %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE: %0.3f ns %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int fs_high_ps = 0;
  int fs_low_ps  = 0;

  initial begin
    wait (fs_high_ps > 0);
    forever begin
      #(fs_low_ps * 1ps)  clk_fs = 1'b1;
      #(fs_high_ps * 1ps) clk_fs = 1'b0;
    end
  end

  // clk_cfg starts at a phase that no clk_fs edge shares
  initial begin
    #3.217ns;
    forever #5ns clk_cfg = ~clk_cfg;
  end

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  localparam int MODE_TONES = 0;
  localparam int MODE_QUIET = 1;
  localparam int MODE_LOUD  = 2;

  int  stim_mode;
  int  ovr_per_mille;
  real tone_freq [4];
  real tone_amp  [4];
  real offset_level;
  real nyquist_level;
  longint sample_index;
  bit  ovr_at_edge [int];

  function automatic int clamp8(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 127)  rounded = 127;
    if (rounded < -128) rounded = -128;
    return rounded;
  endfunction

  function automatic int next_sample();
    real value;
    value = 0.0;
    case (stim_mode)
      MODE_QUIET: value = real'(int'($urandom_range(30)) - 15);
      MODE_LOUD:  value = real'(int'($urandom_range(255)) - 128);
      default: begin
        for (int k = 0; k < 4; k++)
          value += tone_amp[k] * $sin(2.0 * PI * tone_freq[k] * real'(sample_index));
        value += offset_level + ((sample_index % 2 == 0) ? nyquist_level : -nyquist_level);
        value += real'(int'($urandom_range(24)) - 12);
      end
    endcase
    sample_index++;
    return clamp8(value);
  endfunction

  // ==========================================================================
  // Frame tracking, pair recording and lane sampling (every clk_fs falling edge)
  // ==========================================================================

  typedef struct {
    int         lane;
    int         frame;
    logic [3:0] nibble;
    int         cycle;
    realtime    time_ns;
  } lane_out_t;

  int        cycle;
  bit        locked;
  int        count_c;
  int        frame;
  int        lock_cycle;
  int        low_run;
  int        last_rise;
  bit        lane_clk_last;
  bit        fs_reset_window;
  int        fs_reset_fall_cycle;
  int        fs_reset_rise_cycle;
  int        min_lock_delay;
  bit        quiet_expected;
  int        slip_lane;
  int        drive0;
  int        drive1;
  bit        drive_ovr;
  bit        checks_on;
  lane_out_t lane_outs [$];
  lane_out_t slip_outs [$];
  int        lane_seen_cycles [4][$];
  logic [5:0] att_log [int];

  pair_store store;

  function automatic bit lane_valid_of(int lane);
    case (lane)
      0: return lane0_valid;
      1: return lane1_valid;
      2: return lane2_valid;
      default: return lane3_valid;
    endcase
  endfunction

  function automatic logic [3:0] lane_iq_of(int lane);
    case (lane)
      0: return lane0_iq;
      1: return lane1_iq;
      2: return lane2_iq;
      default: return lane3_iq;
    endcase
  endfunction

  always @(negedge clk_fs) begin
    bit rise;
    bit in_step;
    cycle++;
    att_log[cycle] = att_word;

    // lane_clk period, from the first reset-release sync on
    rise = lane_clk && !lane_clk_last;
    if (rise) begin
      if (locked && last_rise >= 0 && cycle - last_rise < 4)
        fail($sformatf("lane_clk period of %0d clk_fs cycles", cycle - last_rise));
      last_rise = cycle;
    end

    // Top counter: lock on the rise that ends a sync stretch
    if (rise && low_run >= 3 && fs_reset_window && fs_reset_rise_cycle < 0) begin
      // Counters run free before the release; nothing to lock to yet
    end else if (rise && low_run >= 3) begin
      if (fs_reset_window) begin
        if (cycle - fs_reset_rise_cycle < min_lock_delay)
          fail($sformatf("divider wrap %0d clk_fs cycles after rst_fs_n rose, expected at least %0d",
                         cycle - fs_reset_rise_cycle, min_lock_delay));
        else
          $display("INFO: divider wrap %0d clk_fs cycles after rst_fs_n rose", cycle - fs_reset_rise_cycle);
        locked          = 1'b1;
        fs_reset_window = 1'b0;
        count_c         = 0;
        frame           = 0;
        lock_cycle      = cycle;
        checks_on       = 1'b1;
        store.clear();
        lane_outs.delete();
        slip_outs.delete();
        foreach (lane_seen_cycles[k]) lane_seen_cycles[k].delete();
        clear_epoch_events();
      end else begin
        fail("lane_clk low for more than two clk_fs cycles outside a reset release");
      end
    end else if (locked) begin
      count_c = (count_c + 1) % 16;
      if (count_c == 0) frame++;
      in_step = (lane_clk == !count_c[1]);
      if (!in_step && !fs_reset_window)
        fail($sformatf("lane_clk out of step with the top counter at count %0d", count_c));
    end
    low_run       = lane_clk ? 0 : low_run + 1;
    lane_clk_last = lane_clk;

    // Pair captured at this edge
    if (locked && !fs_reset_window) begin
      if (store.sample0.size() != 16 * frame + count_c)
        fail("pair record out of step with the frame count");
      store.push(drive0, drive1, drive_ovr);
    end

    // Lanes
    if (checks_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit         valid;
        logic [3:0] nibble;
        valid  = lane_valid_of(lane);
        nibble = lane_iq_of(lane);
        if (!valid && nibble != 4'd0)
          fail($sformatf("lane%0d_iq = %b while lane%0d_valid is low", lane, nibble, lane));
        if (valid && quiet_expected)
          fail($sformatf("lane%0d_valid high during or after rst_fs_n before a band was started", lane));
        if (valid && locked && !fs_reset_window && count_c > 3 && lane != slip_lane)
          fail($sformatf("lane%0d_valid high at top count %0d, outside the lane_clk cycle of phase 0",
                         lane, count_c));
        if (valid && locked && !fs_reset_window && count_c == 12 && lane == slip_lane) begin
          lane_out_t entry;
          entry.lane    = lane;
          entry.frame   = frame;
          entry.nibble  = nibble;
          entry.cycle   = cycle;
          entry.time_ns = $realtime;
          slip_outs.push_back(entry);
        end
        if (valid && locked && (!fs_reset_window || fs_reset_rise_cycle < 0) && count_c == 0) begin
          lane_out_t entry;
          entry.lane    = lane;
          entry.frame   = frame;
          entry.nibble  = nibble;
          entry.cycle   = cycle;
          entry.time_ns = $realtime;
          lane_outs.push_back(entry);
          lane_seen_cycles[lane].push_back(cycle);
        end
      end
      if (quiet_expected && att_word != 6'd32 && fs_reset_window)
        fail($sformatf("att_word = %0d during rst_fs_n, expected 32", att_word));
    end

    // Next pair, captured at the coming edge
    drive0    = next_sample();
    drive1    = next_sample();
    drive_ovr = ovr_at_edge.exists(cycle + 1) ? 1'b1 : (ovr_per_mille > 0 && $urandom_range(999) < ovr_per_mille);
    adc_data0 = 8'(drive0);
    adc_data1 = 8'(drive1);
    adc_ovr   = drive_ovr;
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================

  int access_lo;
  int access_hi;
  int ack_frame;
  int ack_count;
  int ack_cycle_cfg;
  int cfg_cycle;
  bit port_busy;

  always @(negedge clk_cfg) cfg_cycle++;

  // Frame and top count at the clk_cfg edge that raises cfg_ack, from the
  // last clk_fs rising edge before it. The count is taken at the clk_fs
  // rising edge, where the frame tracking has not yet stepped it.
  realtime cfg_rise_time;
  realtime fs_rise_time  [16];
  int      fs_rise_frame [16];
  int      fs_rise_count [16];
  int      fs_rise_index;

  always @(posedge clk_cfg) cfg_rise_time = $realtime;

  always @(posedge clk_fs) begin
    fs_rise_index = (fs_rise_index + 1) % 16;
    fs_rise_time[fs_rise_index]  = $realtime;
    fs_rise_count[fs_rise_index] = (count_c + 1) % 16;
    fs_rise_frame[fs_rise_index] = (count_c == 15) ? frame + 1 : frame;
  end

  function automatic void take_ack_count();
    for (int k = 0; k < 16; k++) begin
      int index;
      index = (fs_rise_index + 16 - k) % 16;
      if (fs_rise_time[index] < cfg_rise_time) begin
        ack_frame = fs_rise_frame[index];
        ack_count = fs_rise_count[index];
        return;
      end
    end
    ack_frame = -1;
    ack_count = -1;
  endfunction

  // An acknowledge with no request, or longer than one cycle
  bit cfg_ack_last;
  always @(negedge clk_cfg) begin
    if (checks_on && rst_cfg_n && cfg_ack && cfg_ack_last)
      fail("cfg_ack high for two clk_cfg cycles");
    if (checks_on && rst_cfg_n && cfg_ack && !port_busy)
      fail("cfg_ack with no request outstanding");
    cfg_ack_last = cfg_ack;
  end

  task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    @(negedge clk_cfg);
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    port_busy = 1'b1;
    access_lo = frame;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < 400);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack within 400 clk_cfg cycles, address 0x%03h", addr));
      cfg_req   = 1'b0;
      port_busy = 1'b0;
      rdata     = '0;
      err       = 1'b1;
      return;
    end
    rdata         = cfg_rdata;
    err           = cfg_err;
    access_hi     = frame;
    ack_cycle_cfg = cfg_cycle;
    take_ack_count();
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    port_busy = 1'b0;
    if (err && rdata != 32'd0)
      fail($sformatf("cfg_rdata = 0x%08h on a refused access to 0x%03h", rdata, addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit          err;
    cfg_access(1'b1, addr, data, rdata, err);
    if (err != expect_err)
      fail($sformatf("write 0x%08h to 0x%03h: cfg_err = %0d, expected %0d", data, addr, err, expect_err));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    cfg_access(1'b0, addr, 32'd0, data, err);
    if (err != expect_err)
      fail($sformatf("read of 0x%03h: cfg_err = %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // ==========================================================================
  // Register shadows and events of the current epoch
  // ==========================================================================

  typedef struct {
    int          lo;
    int          hi;
    int          ack_frame;
    int          ack_count;
    logic [31:0] value;
    logic [31:0] previous;
  } reg_event_t;

  typedef struct {
    int          lo;
    int          hi;
    int          frame;
    bit          armed [4];
    logic [31:0] phase [4];
    logic [31:0] freq  [4];
  } strobe_event_t;

  typedef struct {
    int         lo;
    int         hi;
    int         ack_frame;
    int         ack_count;
    quant_cfg_t cfg;
    bit         blank;
  } start_t;

  // QINV from an output frame on, with one frame that may carry either value
  typedef struct {
    int from;
    int open;
    bit value;
  } qinv_event_t;

  // blank from one of two neighbouring pairs on
  typedef struct {
    int pair;
    bit value;
  } blank_event_t;

  logic [31:0]   run_reg;
  logic [31:0]   set_reg;
  logic [31:0]   lane_sel_reg;
  logic [31:0]   freq_reg  [4];
  logic [31:0]   phase_reg [4];
  bit            armed     [4];
  bit            blank_reg [4];
  bit            qinv_reg  [4];
  quant_cfg_t    quant_reg [4];

  reg_event_t    set_events [$];
  reg_event_t    lane_sel_events [$];
  reg_event_t    stop_events [4][$];
  start_t        start_events [4][$];
  strobe_event_t strobe_events [$];
  int            ignore_lo [4][$];
  int            ignore_hi [4][$];
  qinv_event_t   qinv_events [4][$];
  blank_event_t  blank_events [4][$];
  bit            epoch_blank [4];
  bit            epoch_qinv [4];
  int            epoch_set;
  logic [31:0]   epoch_lane_sel;

  sincos_table   table_main;
  band_model     bands [4];
  int            latency;
  int            threshold_after [4];

  function automatic void reset_shadows();
    run_reg      = '0;
    set_reg      = '0;
    lane_sel_reg = 32'hE4;
    for (int b = 0; b < 4; b++) begin
      freq_reg[b]  = '0;
      phase_reg[b] = '0;
      armed[b]     = 1'b0;
      blank_reg[b] = 1'b0;
      qinv_reg[b]  = 1'b0;
      quant_reg[b].qwin      = 'h100;
      quant_reg[b].qtarget   = 'h100;
      quant_reg[b].qstep     = 'h10;
      quant_reg[b].qthr_init = 'h400;
    end
  endfunction

  function automatic void clear_epoch_events();
    set_events.delete();
    lane_sel_events.delete();
    strobe_events.delete();
    for (int b = 0; b < 4; b++) begin
      stop_events[b].delete();
      start_events[b].delete();
      ignore_lo[b].delete();
      ignore_hi[b].delete();
      qinv_events[b].delete();
      blank_events[b].delete();
      epoch_blank[b] = blank_reg[b];
      epoch_qinv[b]  = qinv_reg[b];
    end
    epoch_set      = set_reg;
    epoch_lane_sel = lane_sel_reg;
  endfunction

  task automatic write_run(input logic [31:0] value);
    reg_write(A_RUN, value);
    for (int b = 0; b < 4; b++) begin
      if (value[b] && !run_reg[b]) begin
        start_t entry;
        entry.lo        = access_lo;
        entry.hi        = access_hi;
        entry.ack_frame = ack_frame;
        entry.ack_count = ack_count;
        entry.cfg       = quant_reg[b];
        entry.blank     = blank_reg[b];
        start_events[b].push_back(entry);
      end
      if (!value[b] && run_reg[b]) begin
        reg_event_t entry;
        entry.lo        = access_lo;
        entry.hi        = access_hi;
        entry.ack_frame = ack_frame;
        entry.ack_count = ack_count;
        stop_events[b].push_back(entry);
      end
    end
    run_reg = value;
    if (value != 0) quiet_expected = 1'b0;
  endtask

  task automatic write_set(input logic [31:0] value);
    reg_event_t entry;
    reg_write(A_SET, value);
    entry.lo       = access_lo;
    entry.hi       = access_hi;
    entry.value    = value;
    entry.previous = set_reg;
    set_events.push_back(entry);
    set_reg = value;
  endtask

  task automatic write_lane_sel(input logic [31:0] value);
    reg_event_t entry;
    reg_write(A_LANE_SEL, value);
    entry.lo       = access_lo;
    entry.hi       = access_hi;
    entry.value    = value;
    entry.previous = lane_sel_reg;
    lane_sel_events.push_back(entry);
    lane_sel_reg = value;
  endtask

  task automatic write_freq(input int band, input logic [31:0] value);
    reg_write(band_addr(band, B_FREQ), value);
    freq_reg[band] = value;
  endtask

  task automatic write_phase(input int band, input logic [31:0] value);
    reg_write(band_addr(band, B_PHASE), value);
    phase_reg[band] = value;
    armed[band]     = 1'b1;
  endtask

  task automatic write_quant(input int band, input quant_cfg_t cfg);
    reg_write(band_addr(band, B_QWIN),      cfg.qwin);
    reg_write(band_addr(band, B_QTARGET),   cfg.qtarget);
    reg_write(band_addr(band, B_QSTEP),     cfg.qstep);
    reg_write(band_addr(band, B_QTHR_INIT), cfg.qthr_init);
    quant_reg[band] = cfg;
  endtask

  // QINV holds from the output of frame A, the frame of the acknowledge,
  // and from A - 1 up to count 3; at count 4 that output may carry either.
  // blank acts from the pair captured 31 or 30 edges before the last clk_fs
  // edge ahead of the acknowledge.
  task automatic write_ctrl(input int band, input bit blank, input bit qinv);
    reg_write(band_addr(band, B_CTRL), {30'd0, qinv, blank});
    $display("INFO: band %0d CTRL blank %0d QINV %0d acknowledged at count %0d of frame %0d", band, blank, qinv,
             ack_count, ack_frame);
    if (qinv != qinv_reg[band]) begin
      qinv_event_t entry;
      entry.from  = (ack_count <= 3) ? ack_frame - 1 : ack_frame;
      entry.open  = (ack_count == 4) ? ack_frame - 1 : -1;
      entry.value = qinv;
      qinv_events[band].push_back(entry);
    end
    if (blank != blank_reg[band]) begin
      blank_event_t entry;
      entry.pair  = 16 * ack_frame + ack_count - 31;
      entry.value = blank;
      blank_events[band].push_back(entry);
    end
    blank_reg[band] = blank;
    qinv_reg[band]  = qinv;
  endtask

  task automatic write_blank(input int band, input bit value);
    write_ctrl(band, value, qinv_reg[band]);
  endtask

  task automatic write_cmd(input logic [31:0] value, input int extra_frames = 0);
    strobe_event_t entry;
    reg_write(A_CMD, value);
    if (value[1]) begin
      entry.lo    = access_lo;
      entry.hi    = access_hi + extra_frames;
      entry.frame = -1;
      for (int b = 0; b < 4; b++) begin
        entry.armed[b] = armed[b];
        entry.phase[b] = phase_reg[b];
        entry.freq[b]  = freq_reg[b];
        armed[b]       = 1'b0;
      end
      strobe_events.push_back(entry);
    end
  endtask

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  task automatic write_row(input int band, input int row, input row_t data, input bit expect_err = 1'b0);
    for (int word = 0; word < ROW_WORDS; word++)
      reg_write(12'(A_COEF_DATA0 + word), data[32*word +: 32]);
    reg_write(A_COEF_CMD, 32'(row) | (32'(band) << 8) | (32'd1 << 16), expect_err);
  endtask

  task automatic read_row(input int band, input int row, output row_t data);
    logic [31:0] word_value;
    reg_write(A_COEF_CMD, 32'(row) | (32'(band) << 8));
    for (int word = 0; word < ROW_WORDS; word++) begin
      reg_read(12'(A_COEF_DATA0 + word), word_value);
      data[32*word +: 32] = word_value;
    end

    // Staging words above a 64-bit row read 0 after the read
    for (int word = ROW_WORDS; word < 4; word++)
      reg_expect(12'(A_COEF_DATA0 + word), 32'h0, $sformatf("COEF_DATA%0d after a read of row %0d of band %0d", word, row, band));
  endtask

  function automatic void random_taps(output int taps [TAPS], input bit extremes);
    for (int j = 0; j < TAPS; j++) begin
      real shape;
      shape   = 9000.0 * $cos(PI * (real'(j) - real'(TAPS - 1) / 2.0) / real'(TAPS + 2));
      taps[j] = int'(shape) + int'($urandom_range(4000)) - 2000;
    end
    if (extremes) begin
      taps[3]            = -32768;
      taps[TAPS / 2 + 1] = 32767;
    end
  endfunction

  task automatic load_set(input int band, input int set, input bit extremes = 1'b0);
    int   taps [TAPS];
    row_t rows [4];
    random_taps(taps, extremes);
    pack_rows(taps, rows);
    for (int phase = 0; phase < 4; phase++) begin
      write_row(band, 4 * set + phase, rows[phase]);
      bands[band].rows[set][phase] = rows[phase];
    end
  endtask

  // Taps drawn evenly from -scale to scale
  task automatic load_scaled_set(input int band, input int set, input int scale);
    int   taps [TAPS];
    row_t rows [4];
    for (int j = 0; j < TAPS; j++) taps[j] = int'($urandom_range(2 * scale)) - scale;
    pack_rows(taps, rows);
    for (int phase = 0; phase < 4; phase++) begin
      write_row(band, 4 * set + phase, rows[phase]);
      bands[band].rows[set][phase] = rows[phase];
    end
  endtask

  // Largest polyphase sum of the part, TAPS * 2^15 * 2^12
  localparam longint SUM_LIMIT = (TAPS == 16) ? (longint'(1) << 31) : (longint'(1) << 32);

  // Every tap at -32768, so that y2 at -4096 throughout would give a sum of
  // exactly SUM_LIMIT, the bench's own bound of the set checked first
  task automatic load_extreme_set(input int band, input int set);
    int     taps [TAPS];
    row_t   rows [4];
    longint bound;
    foreach (taps[j]) taps[j] = -32768;
    pack_rows(taps, rows);
    bound = 0;
    for (int phase = 0; phase < 4; phase++)
      for (int lane = 0; lane < LANES_USED; lane++) begin
        longint tap;
        tap    = longint'($signed(rows[phase][16*lane +: 16]));
        bound += ((tap < 0) ? -tap : tap) * 4096;
      end
    if (bound != SUM_LIMIT)
      fail($sformatf("extreme set of band %0d bounds the sum at %0d, expected %0d", band, bound, SUM_LIMIT));
    for (int phase = 0; phase < 4; phase++) begin
      write_row(band, 4 * set + phase, rows[phase]);
      bands[band].rows[set][phase] = rows[phase];
    end
  endtask

  // The model's polyphase and requantizer arithmetic at both extremes of
  // the sum: every tap at -32768 on y2 at -4096 gives SUM_LIMIT, which
  // needs SUM_BITS bits and no fewer, and every tap at 32767 gives
  // -(SUM_LIMIT - TAPS * 2^12). The magnitudes of z, 2^16 and 2^16 - 3 at
  // 16 taps, must come out of the requantizer exactly.
  task automatic check_sum_bounds();
    int               taps [TAPS];
    row_t             low_rows [4];
    row_t             high_rows [4];
    int               line [];
    longint           top;
    longint           bottom;
    requantizer_model quant;
    logic [3:0]       nibble;
    line = new[LINE_HISTORY + Y2_PER_FRAME];
    foreach (line[k]) line[k] = -4096;
    foreach (taps[j]) taps[j] = -32768;
    pack_rows(taps, low_rows);
    foreach (taps[j]) taps[j] = 32767;
    pack_rows(taps, high_rows);
    top    = polyphase_sum(low_rows, line, LINE_HISTORY);
    bottom = polyphase_sum(high_rows, line, LINE_HISTORY);
    if (top != SUM_LIMIT || bottom != -(SUM_LIMIT - (longint'(TAPS) << 12)))
      fail($sformatf("model sums at the extremes are %0d and %0d, expected %0d and %0d", top, bottom, SUM_LIMIT,
                     -(SUM_LIMIT - (longint'(TAPS) << 12))));
    if (!fits_signed(top, SUM_BITS) || fits_signed(top, SUM_BITS - 1) || !fits_signed(bottom, SUM_BITS))
      fail($sformatf("model sums %0d and %0d against a %0d-bit accumulator", top, bottom, SUM_BITS));

    quant = new();
    quant.start('{qwin: 1, qtarget: 1, qstep: 0, qthr_init: int'(SUM_LIMIT >>> 15)});
    nibble = quant.quantize(top >>> 15, bottom >>> 15);
    if (nibble != 4'b0110)
      fail($sformatf("model requantizes z = %0d and %0d to %04b at T = %0d, expected 0110", top >>> 15, bottom >>> 15,
                     nibble, SUM_LIMIT >>> 15));
    $display("INFO: model sums at the extremes %0d and %0d in %0d bits, z = %0d and %0d", top, bottom, SUM_BITS,
             top >>> 15, bottom >>> 15);
  endtask

  // The staging words stay after a row command, so each row is staged once
  // and written to all four bands
  task automatic load_shared_set(input int set);
    int   taps [TAPS];
    row_t rows [4];
    random_taps(taps, 1'b0);
    pack_rows(taps, rows);
    for (int phase = 0; phase < 4; phase++) begin
      for (int word = 0; word < ROW_WORDS; word++)
        reg_write(12'(A_COEF_DATA0 + word), rows[phase][32*word +: 32]);
      for (int band = 0; band < 4; band++) begin
        reg_write(A_COEF_CMD, 32'(4 * set + phase) | (32'(band) << 8) | (32'd1 << 16));
        bands[band].rows[set][phase] = rows[phase];
      end
    end
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic wait_fs(input int count);
    repeat (count) @(negedge clk_fs);
  endtask

  task automatic wait_frames(input int count);
    repeat (16 * count) @(negedge clk_fs);
  endtask

  task automatic assert_fs_reset();
    fs_reset_window     = 1'b1;
    fs_reset_fall_cycle = cycle;
    fs_reset_rise_cycle = -1;
    rst_fs_n            = 1'b0;
  endtask

  task automatic release_fs_reset();
    rst_fs_n            = 1'b1;
    fs_reset_rise_cycle = cycle;
    reset_shadows();
  endtask

  // Pin low for four clk_fs cycles, falling just after the falling edge at
  // which the counter copy reads at_count. The 10 ps step lets the sampling
  // process update count_c at that edge first.
  task automatic pulse_fs_reset(input int at_count);
    do begin
      @(negedge clk_fs);
      #10ps;
    end while (count_c != at_count);
    assert_fs_reset();
    expect_quiet_after_fall();
    $display("INFO: rst_fs_n falls at top count %0d", at_count);
    wait_fs(4);
    #10ps;
    release_fs_reset();
  endtask

  // Lanes quiet and att_word at 32 from a few cycles after the pin falls
  task automatic expect_quiet_after_fall();
    fork
      begin
        wait_fs(12);
        if (!rst_fs_n || fs_reset_window) quiet_expected = 1'b1;
      end
    join_none
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit          err;
    int          tries;
    wait (locked && !fs_reset_window);
    tries = 0;
    do begin
      cfg_access(1'b0, A_ID, 32'd0, data, err);
      tries++;
    end while (err && tries < 40);
    if (err) fail("sample side still in reset 40 accesses after the divider wrap");
    else if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
  endtask

  task automatic power_on();
    rst_fs_n  = 1'b0;
    rst_cfg_n = 1'b0;
    fs_reset_window = 1'b1;
    #40ns;
    rst_cfg_n = 1'b1;
    #3.3ns;
    release_fs_reset();
    wait_ready();
  endtask

  // ==========================================================================
  // Comparison with the model
  // ==========================================================================

  int pred [4][int];

  // Band that drives a lane in a frame, or -1 while a LANE_SEL write lands
  function automatic int lane_band(int lane, int at_frame, output int old_band, output int new_band);
    logic [31:0] value;
    value    = epoch_lane_sel;
    old_band = -1;
    new_band = -1;
    foreach (lane_sel_events[k]) begin
      if (at_frame >= lane_sel_events[k].lo && at_frame <= lane_sel_events[k].hi + 2) begin
        old_band = int'((value >> (2 * lane)) & 3);
        new_band = int'((lane_sel_events[k].value >> (2 * lane)) & 3);
        return -1;
      end
      if (at_frame > lane_sel_events[k].hi + 2) value = lane_sel_events[k].value;
    end
    return int'((value >> (2 * lane)) & 3);
  endfunction

  function automatic bit qinv_open(int band, int at_frame);
    foreach (qinv_events[band][k])
      if (qinv_events[band][k].open == at_frame) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ignored(int band, int at_frame);
    foreach (ignore_lo[band][k])
      if (at_frame >= ignore_lo[band][k] && at_frame <= ignore_hi[band][k]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit visible(int band, int at_frame);
    int old_band;
    int new_band;
    for (int lane = 0; lane < 4; lane++)
      if (lane_band(lane, at_frame, old_band, new_band) == band) return 1'b1;
    return 1'b0;
  endfunction

  // Matched outputs of one hypothesis up to a lane frame; fills pred when asked
  function automatic int evaluate(int band, int first, int last, int limit, int extend, int lat,
                                  int strobe_frames [], int set_frames [], int blank_pairs [], start_t start,
                                  int observed [int], bit keep,
                                  output int miss_frame, output logic [3:0] miss_expected);
    band_model        model;
    requantizer_model quant;
    longint           z_i [];
    longint           z_q [];
    int               matched;
    int               s0;
    int               s_last;
    int               chunk;

    model         = bands[band];
    s0            = first - lat;
    s_last        = ((limit < last) ? limit : last + extend) - lat;
    miss_frame    = -1;
    miss_expected = 'x;
    if (16 * s0 - HISTORY_PAIRS - 4 < 0) return -1;

    model.nco.clear();
    foreach (strobe_events[k])
      model.nco.add_strobe(strobe_frames[k], strobe_events[k].armed[band],
                           strobe_events[k].phase[band], strobe_events[k].freq[band]);
    model.blank = epoch_blank[band];
    model.blank_changes.delete();
    foreach (blank_events[band][k]) begin
      flag_change_t change;
      change.from  = blank_pairs[k];
      change.value = blank_events[band][k].value;
      model.blank_changes.push_back(change);
    end
    model.qinv = epoch_qinv[band];
    model.qinv_changes.delete();
    foreach (qinv_events[band][k]) begin
      flag_change_t change;
      change.from  = qinv_events[band][k].from;
      change.value = qinv_events[band][k].value;
      model.qinv_changes.push_back(change);
    end
    model.default_set = int'((epoch_set >> (8 * band)) & 63);
    model.set_changes.delete();
    foreach (set_events[k]) begin
      set_change_t change;
      change.frame = set_frames[k];
      change.set   = int'((set_events[k].value >> (8 * band)) & 63);
      model.set_changes.push_back(change);
    end

    quant = new();
    quant.start(start.cfg);
    matched = 0;
    chunk   = 2;
    for (int s = s0; s <= s_last; ) begin
      int top;
      top = (s + chunk - 1 > s_last) ? s_last : s + chunk - 1;
      model.filter(s, top, z_i, z_q);
      for (int k = 0; k <= top - s; k++) begin
        logic [3:0] nibble;
        int         lane_frame;
        lane_frame = s + k + lat;
        nibble     = quant.quantize(z_i[k], z_q[k], model.qinv_for(lane_frame));
        if (keep) pred[band][lane_frame] = nibble;
        if (keep && lane_frame == last) threshold_after[band] = quant.threshold;
        if (observed.exists(lane_frame)) begin
          if (observed[lane_frame] != nibble && !(qinv_open(band, lane_frame) && observed[lane_frame] == (nibble ^ 4'b0010))) begin
            miss_frame    = lane_frame;
            miss_expected = nibble;
            return matched;
          end
          matched++;
        end
      end
      s     = top + 1;
      chunk = 8;
    end
    return matched;
  endfunction

  // Find the latency, strobe frames and set change frames that explain one run of outputs.
  // Unknowns are settled in time order, each on the outputs before the next one can act,
  // and a later dead end steps back to the next candidate of an earlier one.
  task automatic match_interval(input int band, input int index, input int first, input int last,
                                input int extend, input int observed [int], input int lane_of [int],
                                input realtime time_of [int]);
    int         lo    [$];
    int         hi    [$];
    int         key   [$];
    int         kind  [$];
    int         which [$];
    int         pick  [];
    int         saved [];
    bit         ambiguous;
    int         strobe_frames [];
    int         set_frames [];
    int         blank_pairs [];
    int         best;
    int         best_miss;
    logic [3:0] best_expected;
    string      best_text;
    start_t     start;
    bit         done;
    int         level;
    int         count;
    int         budget;

    if (index >= start_events[band].size()) begin
      fail($sformatf("band %0d gives outputs from frame %0d with no start written", band, first));
      return;
    end
    start = start_events[band][index];

    // Unknowns in time order: latency first, then strobes and set writes
    lo.push_back(latency < 0 ? 0 : latency);
    hi.push_back(latency < 0 ? 9 : latency);
    key.push_back(0);
    kind.push_back(0);
    which.push_back(0);
    // A strobe that neither loads a phase nor changes this band's word leaves no trace in it
    strobe_frames = new[strobe_events.size()];
    foreach (strobe_events[k]) begin
      bit no_effect;
      no_effect = !strobe_events[k].armed[band] &&
                  strobe_events[k].freq[band] == ((k == 0) ? 32'd0 : strobe_events[k - 1].freq[band]);
      strobe_frames[k] = (strobe_events[k].frame >= 0) ? strobe_events[k].frame : strobe_events[k].lo;
      if (strobe_events[k].frame < 0 && strobe_events[k].lo <= last && !no_effect) begin
        lo.push_back(strobe_events[k].lo); hi.push_back(strobe_events[k].hi + 3);
        key.push_back(strobe_events[k].lo); kind.push_back(1); which.push_back(k);
      end
    end
    set_frames = new[set_events.size()];
    foreach (set_events[k]) begin
      bit same_set;
      same_set = ((set_events[k].value ^ set_events[k].previous) >> (8 * band) & 63) == 0;
      set_frames[k] = set_events[k].lo - 12;
      if (set_events[k].hi + 3 >= first - 10 && set_events[k].lo - 12 <= last && !same_set) begin
        lo.push_back(set_events[k].lo - 12); hi.push_back(set_events[k].hi + 3);
        key.push_back(set_events[k].lo - 12); kind.push_back(2); which.push_back(k);
      end
    end
    // Pairs of a switch are unknowns of the runs whose outputs can use them
    blank_pairs = new[blank_events[band].size()];
    foreach (blank_events[band][k]) begin
      int pair;
      pair           = blank_events[band][k].pair;
      blank_pairs[k] = pair;
      if (pair + 1 >= FRAME_PAIRS * (first - 10) - HISTORY_PAIRS - 16 && pair <= FRAME_PAIRS * (last + 1)) begin
        lo.push_back(pair); hi.push_back(pair + 1);
        key.push_back(pair / FRAME_PAIRS); kind.push_back(3); which.push_back(k);
      end
    end
    for (int a = 1; a < lo.size(); a++)
      for (int b = a + 1; b < lo.size(); b++)
        if (key[b] < key[a]) begin
          int t;
          t = key[a];   key[a]   = key[b];   key[b]   = t;
          t = lo[a];    lo[a]    = lo[b];    lo[b]    = t;
          t = hi[a];    hi[a]    = hi[b];    hi[b]    = t;
          t = kind[a];  kind[a]  = kind[b];  kind[b]  = t;
          t = which[a]; which[a] = which[b]; which[b] = t;
        end

    pick  = new[lo.size()];
    saved = new[lo.size()];
    foreach (pick[k]) pick[k] = lo[k];
    pick[0]   = lo[0] - 1;
    best      = -2;
    best_miss = -1;
    best_text = "";
    done      = 1'b0;
    ambiguous = 1'b0;
    level     = 0;
    budget    = 20000;
    while (level >= 0 && budget > 0) begin
      int lat;
      int limit;
      int need;
      int matched;
      int miss;
      logic [3:0] expected;

      budget--;
      pick[level]++;
      if (pick[level] > hi[level]) begin
        pick[level] = lo[level];
        level--;
        continue;
      end

      lat = pick[0];
      foreach (pick[k]) begin
        if (kind[k] == 1) strobe_frames[which[k]] = pick[k];
        if (kind[k] == 2) set_frames[which[k]] = pick[k];
        if (kind[k] == 3) blank_pairs[which[k]] = pick[k];
      end
      limit = (level + 1 < lo.size()) ? key[level + 1] - 1 : last;
      need  = 0;
      foreach (observed[f]) if (f <= limit) need++;
      matched = evaluate(band, first, last, limit, 0, lat, strobe_frames, set_frames, blank_pairs, start,
                         observed, 1'b0, miss, expected);
      if (matched == need) begin
        if (level + 1 < lo.size()) begin
          level++;
          pick[level] = lo[level] - 1;
          continue;
        end

        // Keep searching for a second answer that moves the latency or a strobe
        if (!done) begin
          done  = 1'b1;
          saved = pick;
        end else begin
          foreach (pick[k])
            if (kind[k] < 2 && pick[k] != saved[k]) ambiguous = 1'b1;
          if (ambiguous) break;
        end
        continue;
      end
      if (matched > best) begin
        best          = matched;
        best_miss     = miss;
        best_expected = expected;
        best_text     = $sformatf("latency %0d", lat);
        foreach (pick[k]) if (kind[k] != 0 && k <= level)
          best_text = {best_text, kind[k] == 3 ? $sformatf(", blank from pair %0d", pick[k]) :
                       $sformatf(", %s at frame %0d", kind[k] == 1 ? "strobe" : "set", pick[k])};
      end
    end

    count = 0;
    foreach (observed[f]) count++;
    if (!done) begin
      if (best_miss >= 0)
        fail($sformatf("band %0d start %0d: lane%0d output at %0.3f ns (frame %0d) is %04b, model %04b; %0d of %0d outputs matched before it (best hypothesis: %s)",
                       band, index, lane_of[best_miss], time_of[best_miss], best_miss,
                       observed[best_miss], best_expected, best, count, best_text));
      else
        fail($sformatf("band %0d start %0d: no hypothesis explains the %0d outputs from frame %0d",
                       band, index, count, first));
      return;
    end

    pick = saved;
    foreach (pick[k]) begin
      if (kind[k] == 1) strobe_frames[which[k]] = pick[k];
      if (kind[k] == 2) set_frames[which[k]] = pick[k];
      if (kind[k] == 3) blank_pairs[which[k]] = pick[k];
    end
    void'(evaluate(band, first, last, last + extend, extend, pick[0], strobe_frames, set_frames, blank_pairs,
                   start, observed, 1'b1, best_miss, best_expected));
    checked_runs++;
    if (ambiguous) begin
      fail($sformatf("band %0d start %0d: %0d outputs from frame %0d match the model under more than one latency or strobe frame",
                     band, index, count, first));
      return;
    end
    if (level >= 0)
      fail($sformatf("band %0d start %0d: search for a second answer ended unfinished", band, index));
    if (latency < 0) begin
      latency = pick[0];
      $display("INFO: lane latency %0d frames", latency);
    end
    foreach (pick[k]) begin
      if (kind[k] == 1 && strobe_events[which[k]].frame < 0) begin
        strobe_events[which[k]].frame = pick[k];
        $display("INFO: strobe %0d reaches frame %0d (CMD write between frames %0d and %0d)",
                 which[k], pick[k], strobe_events[which[k]].lo, strobe_events[which[k]].hi);
      end
      if (kind[k] == 2)
        $display("INFO: band %0d takes SET write %0d from output frame %0d (write between frames %0d and %0d)",
                 band, which[k], pick[k], set_events[which[k]].lo, set_events[which[k]].hi);
      if (kind[k] == 3)
        $display("INFO: band %0d takes blank write %0d from pair %0d (pair %0d or the next)",
                 band, which[k], pick[k], blank_events[band][which[k]].pair);
    end
    $display("INFO: band %0d start %0d: %0d outputs from frame %0d to %0d match the model",
             band, index, count, first, last);
    check_start_stop(band, index, first - latency, last - latency);
  endtask

  // First and last data frame of a run, from the frame A and top count c
  // at which cfg_ack of the RUN write rises
  task automatic check_start_stop(input int band, input int index, input int s0, input int s_last);
    start_t start;
    int     early;
    int     late;
    start = start_events[band][index];
    if (ignored(band, s_last + latency + 1)) return;
    early = start.ack_frame + (start.ack_count >= 14);
    late  = start.ack_frame + (start.ack_count >= 13);
    if (s0 < early || s0 > late)
      fail($sformatf("band %0d starts with frame %0d for a RUN write acknowledged at count %0d of frame %0d, expected %0d to %0d",
                     band, s0, start.ack_count, start.ack_frame, early, late));
    else
      $display("INFO: band %0d starts with frame %0d, RUN acknowledged at count %0d of frame %0d",
               band, s0, start.ack_count, start.ack_frame);
    foreach (stop_events[band][k]) begin
      if (stop_events[band][k].lo > start.hi &&
          (index + 1 >= start_events[band].size() || start_events[band][index + 1].lo > stop_events[band][k].hi)) begin
        early = stop_events[band][k].ack_frame - 3 + (stop_events[band][k].ack_count >= 13);
        late  = stop_events[band][k].ack_frame - 3 + (stop_events[band][k].ack_count >= 12);
        if (s_last < early || s_last > late)
          fail($sformatf("band %0d gives its last output for frame %0d for a stop acknowledged at count %0d of frame %0d, expected %0d to %0d",
                         band, s_last, stop_events[band][k].ack_count, stop_events[band][k].ack_frame, early, late));
        else
          $display("INFO: band %0d stops after frame %0d, RUN acknowledged at count %0d of frame %0d",
                   band, s_last, stop_events[band][k].ack_count, stop_events[band][k].ack_frame);
        break;
      end
    end
  endtask

  // Split each band's outputs into runs, match each, then check outputs seen while LANE_SEL changed
  task automatic check_epoch(input string label);
    int         observed [4][int];
    int         lane_of  [4][int];
    realtime    time_of  [4][int];
    lane_out_t  unsure   [$];
    int         last_frame;
    int         outputs;

    outputs = lane_outs.size();
    last_frame = frame;
    foreach (pred[b]) pred[b].delete();
    foreach (lane_outs[k]) begin
      int band;
      int old_band;
      int new_band;
      band = lane_band(lane_outs[k].lane, lane_outs[k].frame, old_band, new_band);
      if (band < 0) begin
        unsure.push_back(lane_outs[k]);
        continue;
      end
      if (ignored(band, lane_outs[k].frame)) continue;
      if (observed[band].exists(lane_outs[k].frame)) begin
        if (observed[band][lane_outs[k].frame] != lane_outs[k].nibble)
          fail($sformatf("lanes %0d and %0d both carry band %0d in frame %0d but differ",
                         lane_of[band][lane_outs[k].frame], lane_outs[k].lane, band, lane_outs[k].frame));
        continue;
      end
      observed[band][lane_outs[k].frame] = lane_outs[k].nibble;
      lane_of[band][lane_outs[k].frame]  = lane_outs[k].lane;
      time_of[band][lane_outs[k].frame]  = lane_outs[k].time_ns;
    end

    for (int band = 0; band < 4; band++) begin
      int in_run;
      int first;
      int last;
      int index;
      int part [int];
      index  = 0;
      in_run = 0;
      for (int f = 0; f <= last_frame + 1; f++) begin
        bit close;
        close = 1'b0;
        if (f <= last_frame && observed[band].exists(f)) begin
          if (!in_run) begin
            in_run = 1;
            first  = f;
            part.delete();
          end
          last    = f;
          part[f] = observed[band][f];
        end else if (in_run && (f > last_frame || ignored(band, f) || visible(band, f))) begin
          close = 1'b1;
        end
        if (close) begin
          int extend;
          extend = 0;
          while (extend < 8 && last + extend + 1 <= last_frame && !visible(band, last + extend + 1) &&
                 !ignored(band, last + extend + 1))
            extend++;
          match_interval(band, index, first, last, extend, part, lane_of[band], time_of[band]);
          index++;
          in_run = 0;
        end
      end
      if (index != start_events[band].size())
        fail($sformatf("%s: band %0d gave %0d runs of outputs for %0d starts", label, band, index,
                       start_events[band].size()));
    end

    foreach (unsure[k]) begin
      int old_band;
      int new_band;
      bit checked;
      bit agrees;
      void'(lane_band(unsure[k].lane, unsure[k].frame, old_band, new_band));
      checked = 1'b0;
      agrees = 1'b0;
      foreach (pred[b]) begin
        if ((b == old_band || b == new_band) && pred[b].exists(unsure[k].frame)) begin
          checked = 1'b1;
          if (pred[b][unsure[k].frame] == unsure[k].nibble) agrees = 1'b1;
        end
      end
      if (!checked) unchecked_count++;
      else if (!agrees)
        fail($sformatf("lane%0d output %04b in frame %0d during a LANE_SEL change agrees neither band %0d nor band %0d",
                       unsure[k].lane, unsure[k].nibble, unsure[k].frame, old_band, new_band));
    end
    $display("INFO: %s: %0d lane outputs compared, %0d seen during LANE_SEL changes left unchecked",
             label, outputs, unchecked_count);
  endtask

  // ==========================================================================
  // Common set-ups
  // ==========================================================================

  function automatic quant_cfg_t quant_default(int band);
    quant_cfg_t cfg;
    cfg.qwin      = 12 + 4 * band;
    cfg.qtarget   = 10 + 2 * band;
    cfg.qstep     = 40 + 8 * band;
    cfg.qthr_init = 300 + 50 * band;
    return cfg;
  endfunction

  // Tones near each band's mixing frequency, one band per tone
  task automatic setup_tones();
    stim_mode     = MODE_TONES;
    tone_freq[0]  = 0.1234;
    tone_freq[1]  = 0.2051;
    tone_freq[2]  = 0.3117;
    tone_freq[3]  = 0.4422;
    tone_amp[0]   = 30.0;
    tone_amp[1]   = 25.0;
    tone_amp[2]   = 20.0;
    tone_amp[3]   = 28.0;
  endtask

  // Mixing frequency a little off the band's tone, so that its output turns
  function automatic logic [31:0] freq_word(int band);
    return 32'(longint'((tone_freq[band] - 0.0035 - 0.0005 * band) * 4294967296.0));
  endfunction

  // Requantizer, frequency and phase of the chosen bands, then one strobe
  task automatic setup_bands(input logic [3:0] mask, input bit strobe);
    for (int b = 0; b < 4; b++) begin
      if (!mask[b]) continue;
      write_quant(b, quant_default(b));
      if (strobe) begin
        write_freq(b, freq_word(b));
        write_phase(b, 32'h1357_9BDF * (b + 1));
      end
    end
    if (strobe) write_cmd(32'h2);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Workload: four bands, own frequencies and sets, every lane against the model
  task automatic run_workload();
    real worst;
    power_on();
    setup_tones();
    ovr_per_mille = 20;
    check_sum_bounds();

    // Band L2 takes two extreme taps, and on the 16-tap part every tap at
    // the extreme
    for (int b = 0; b < 4; b++) begin
      if (b == 1 && TAPS < 32) load_extreme_set(b, 3 + 7 * b);
      else load_set(b, 3 + 7 * b, b == 1);
    end
    write_set(32'h1811_0A03);
    write_blank(2, 1'b1);
    setup_bands(4'hF, 1'b1);
    write_run(32'hF);
    wait_frames(260);
    check_epoch("workload");
    if (TAPS < 32)
      $display("INFO: band 1, every tap at -32768: largest sum %0d of %0d", bands[1].largest_sum, SUM_LIMIT);

    worst = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      int  count;
      real mean;
      count = lane_seen_cycles[lane].size();
      if (count < 100) begin
        fail($sformatf("lane %0d gave only %0d outputs", lane, count));
        continue;
      end
      mean = real'(lane_seen_cycles[lane][count - 1] - lane_seen_cycles[lane][0]) / real'(count - 1);
      $display("INFO: lane %0d: %0d outputs, %0.3f clk_fs cycles apart", lane, count, mean);
      if (mean > worst) worst = mean;
    end
    $display("FIGURE lane_fs_cycles_per_sample %0.3f", worst);
  endtask

  // rst_fs_n alone in traffic, then a 2 ns pulse; the SRAMs keep their rows
  task automatic run_reset_fs();
    logic [31:0] data;
    bit          err;
    power_on();
    setup_tones();
    load_set(0, 5);
    load_set(3, 6, 1'b1);
    write_set(32'h0600_0005);
    setup_bands(4'b1001, 1'b1);
    write_run(32'b1001);
    wait_frames(30);
    check_epoch("before rst_fs_n");

    // Long reset, and an access in the first clk_cfg cycle after it
    @(posedge clk_cfg);
    #1.7ns;
    assert_fs_reset();
    expect_quiet_after_fall();
    #300ns;
    @(posedge clk_cfg);
    #2.1ns;
    release_fs_reset();
    cfg_access(1'b0, band_addr(0, B_QWIN), 32'd0, data, err);
    if (!err) fail("access in the first clk_cfg cycle after rst_fs_n rose was not refused");
    wait_ready();
    if (quiet_expected == 1'b0) fail("lanes were not required quiet through rst_fs_n");

    // Reset values
    reg_expect(A_RUN, 32'h0, "RUN after rst_fs_n");
    reg_expect(A_SET, 32'h0, "SET after rst_fs_n");
    reg_expect(A_LANE_SEL, 32'hE4, "LANE_SEL after rst_fs_n");
    reg_expect(A_AGC_WORD, 32'h20, "AGC_WORD after rst_fs_n");
    reg_expect(band_addr(0, B_FREQ), 32'h0, "FREQ after rst_fs_n");
    reg_expect(band_addr(0, B_PHASE), 32'h0, "PHASE after rst_fs_n");
    reg_expect(band_addr(3, B_QWIN), 32'h100, "QWIN after rst_fs_n");
    reg_expect(band_addr(3, B_QTHR_INIT), 32'h400, "QTHR_INIT after rst_fs_n");
    reg_expect(band_addr(0, B_CTRL), 32'h0, "CTRL after rst_fs_n");
    if (att_word != 6'd32) fail($sformatf("att_word = %0d after rst_fs_n", att_word));

    // Restart on the kept rows, NCO at phase 0 and word 0
    write_set(32'h0600_0005);
    setup_bands(4'b1001, 1'b0);
    write_run(32'b1001);
    wait_frames(30);
    check_epoch("after rst_fs_n");

    // 2 ns pulse: stretched to a full reset
    @(posedge clk_cfg);
    #1.1ns;
    assert_fs_reset();
    expect_quiet_after_fall();
    #2ns;
    release_fs_reset();
    cfg_access(1'b0, A_RUN, 32'd0, data, err);
    if (!err) fail("access in the first clk_cfg cycle after a 2 ns rst_fs_n pulse was not refused");
    wait_ready();
    reg_expect(A_RUN, 32'h0, "RUN after a 2 ns rst_fs_n pulse");
    wait_frames(4);
    write_set(32'h0600_0005);
    setup_bands(4'b1000, 1'b0);
    write_run(32'b1000);
    wait_frames(25);
    check_epoch("after the rst_fs_n pulse");
  endtask

  // Access cut by a rst_cfg_n of two clk_cfg cycles falling fall_ns after
  // its take: a read of QTHR_INIT of band L1, a write, a row write, or the
  // read with cfg_req kept high through the reset. The master lowers
  // cfg_req at the fall and raises a read of QTHR_INIT of band L5 2.3 ns
  // after the release, inside the input budget. The answer to the request
  // then pending must wait for the drain and carry its own data.
  localparam int CUT_READ  = 0;
  localparam int CUT_WRITE = 1;
  localparam int CUT_ROW   = 2;
  localparam int CUT_HELD  = 3;

  task automatic cut_by_port_reset(input int kind, input real fall_ns);
    string       what [4];
    logic [31:0] expected;
    int          waited;
    what = '{"read", "write", "row write", "held read"};

    @(negedge clk_cfg);
    cfg_we    = (kind == CUT_WRITE || kind == CUT_ROW);
    cfg_addr  = (kind == CUT_ROW) ? A_COEF_CMD : band_addr(0, kind == CUT_WRITE ? B_QSTEP : B_QTHR_INIT);
    cfg_wdata = (kind == CUT_ROW) ? 32'h0001_00CA : 32'h5A;
    cfg_req   = 1'b1;
    port_busy = 1'b1;
    @(posedge clk_cfg);
    #(fall_ns * 1ns);
    rst_cfg_n = 1'b0;
    if (kind != CUT_HELD) begin
      cfg_req   = 1'b0;
      port_busy = 1'b0;
    end

    // Low at two edges
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    #1.3ns;
    rst_cfg_n = 1'b1;
    expected  = 32'h1_1111;
    #2.3ns;
    if (kind != CUT_HELD) begin
      cfg_we    = 1'b0;
      cfg_addr  = band_addr(2, B_QTHR_INIT);
      cfg_req   = 1'b1;
      port_busy = 1'b1;
      expected  = 32'h3_3333;
    end

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < 400);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack after a %s cut by a two-cycle rst_cfg_n", what[kind]));
    else if (waited < 32)
      fail($sformatf("%s cut by a two-cycle rst_cfg_n %0.1f ns after its take: cfg_ack %0d clk_cfg cycles after the release, inside the drain, with cfg_err = %0d and 0x%08h",
                     what[kind], fall_ns, waited, cfg_err, cfg_rdata));
    else if (cfg_err || cfg_rdata !== expected)
      fail($sformatf("read of 0x%03h after a %s cut by a two-cycle rst_cfg_n returns cfg_err = %0d with 0x%08h, expected 0x%08h",
                     cfg_addr, what[kind], cfg_err, cfg_rdata, expected));
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    port_busy = 1'b0;
  endtask

  // rst_cfg_n alone in traffic, and a one-cycle rst_cfg_n during an access
  task automatic run_reset_cfg();
    logic [31:0] data;
    bit          err;
    int          release_cycle;
    power_on();
    setup_tones();
    load_set(1, 9);
    load_set(2, 9);
    write_set(32'h0009_0900);
    setup_bands(4'b0110, 1'b1);
    write_run(32'b0110);
    wait_frames(10);

    // Reset with no access, then an access in the first cycle after it
    @(posedge clk_cfg);
    #1.3ns;
    rst_cfg_n = 1'b0;
    #35ns;
    @(posedge clk_cfg);
    #2.7ns;
    rst_cfg_n = 1'b1;
    release_cycle = cfg_cycle;
    reg_read(band_addr(1, B_QWIN), data);
    if (data != quant_reg[1].qwin) fail($sformatf("QWIN of band 1 reads 0x%0h after rst_cfg_n", data));
    if (ack_cycle_cfg - release_cycle < 32)
      fail($sformatf("access acknowledged %0d clk_cfg cycles after rst_cfg_n rose, drain is 32",
                     ack_cycle_cfg - release_cycle));
    else
      $display("INFO: first access after rst_cfg_n acknowledged %0d clk_cfg cycles after release",
               ack_cycle_cfg - release_cycle);
    reg_expect(A_RUN, 32'b0110, "RUN kept through rst_cfg_n");
    reg_expect(A_SET, 32'h0009_0900, "SET kept through rst_cfg_n");
    reg_expect(band_addr(2, B_FREQ), freq_reg[2], "FREQ kept through rst_cfg_n");
    wait_frames(10);

    // One-cycle reset while a read is outstanding; the next read must get its own data
    @(negedge clk_cfg);
    cfg_we    = 1'b0;
    cfg_addr  = band_addr(1, B_QTARGET);
    cfg_req   = 1'b1;
    port_busy = 1'b1;
    @(negedge clk_cfg);
    @(negedge clk_cfg);
    #1.2ns;
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    port_busy = 1'b0;
    #10ns;
    rst_cfg_n = 1'b1;
    release_cycle = cfg_cycle;
    reg_read(band_addr(2, B_QSTEP), data);
    if (data != quant_reg[2].qstep)
      fail($sformatf("read after a cut read returns 0x%0h, expected QSTEP of band 2 0x%0h", data, quant_reg[2].qstep));
    if (ack_cycle_cfg - release_cycle < 32)
      fail($sformatf("access acknowledged %0d clk_cfg cycles after a one-cycle rst_cfg_n", ack_cycle_cfg - release_cycle));
    wait_frames(20);
    check_epoch("through rst_cfg_n");

    // Accesses cut by rst_cfg_n of the minimum width
    reg_write(band_addr(0, B_QTHR_INIT), 32'h1_1111);
    reg_write(band_addr(2, B_QTHR_INIT), 32'h3_3333);
    for (int step = 0; step < 16; step++) begin
      int kind;
      kind = step % 4;
      if (kind == CUT_WRITE || kind == CUT_ROW) cut_by_port_reset(kind, 12.5 + 4.0 * (step / 4));
      else cut_by_port_reset(kind, 10.5 + 2.0 * (step / 4));
    end
  endtask

  // Start a row write and cut it after some clk_cfg cycles
  task automatic start_row_write(input int band, input int row, input row_t data, input int cycles);
    for (int word = 0; word < ROW_WORDS; word++)
      reg_write(12'(A_COEF_DATA0 + word), data[32*word +: 32]);
    @(negedge clk_cfg);
    cfg_we    = 1'b1;
    cfg_addr  = A_COEF_CMD;
    cfg_wdata = 32'(row) | (32'(band) << 8) | (32'd1 << 16);
    cfg_req   = 1'b1;
    port_busy = 1'b1;
    repeat (cycles) @(negedge clk_cfg);
    #1.4ns;
  endtask

  task automatic wait_ack(output bit err);
    int waited;
    waited = 0;
    while (!cfg_ack && waited < 400) begin
      @(negedge clk_cfg);
      waited++;
    end
    err           = cfg_err;
    ack_cycle_cfg = cfg_cycle;
    if (!cfg_ack) fail("no cfg_ack for an access cut by rst_fs_n");
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    port_busy = 1'b0;
  endtask

  function automatic row_t random_row();
    row_t row;
    for (int word = 0; word < ROW_WORDS; word++) row[32*word +: 32] = $urandom;
    return row;
  endfunction

  // One access with a 3.7 ns rst_fs_n pulse falling fall_ns after the
  // clk_cfg edge that takes it, then the wait for the sample side
  task automatic access_across_fs_pulse(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                        input real fall_ns, output logic [31:0] rdata, output bit err);
    fork
      cfg_access(we, addr, wdata, rdata, err);
      begin
        @(negedge clk_cfg);
        @(posedge clk_cfg);
        #(fall_ns * 1ns);
        assert_fs_reset();
        #3.7ns;
        release_fs_reset();
      end
    join
    wait_ready();
  endtask

  // A read refused by the pulse returns 0, any other the written value
  task automatic read_across_fs_pulse(input logic [11:0] addr, input logic [31:0] value, input real fall_ns,
                                      output bit err);
    logic [31:0] data;
    reg_write(addr, value);
    access_across_fs_pulse(1'b0, addr, 32'd0, fall_ns, data, err);
    if (!err && data !== value)
      fail($sformatf("read of 0x%03h with rst_fs_n falling %0.1f ns after its take: cfg_err = 0 with 0x%08h, expected 0x%08h",
                     addr, fall_ns, data, value));
  endtask

  // Row command to band E6 while it runs, so refused unless the pulse ends
  // it first. The staging words hold another row before it: a new one for
  // a write, the next row read back for a read. Row 135 is the one
  // addressed and stored is its content.
  task automatic row_command_across_fs_pulse(input bit write, input real fall_ns, inout row_t stored,
                                             output bit err);
    row_t        staged;
    row_t        after;
    logic [31:0] data;
    string       what;

    if (write) begin
      staged = random_row();
      for (int word = 0; word < ROW_WORDS; word++)
        reg_write(12'(A_COEF_DATA0 + word), staged[32*word +: 32]);
    end else begin
      read_row(3, 136, staged);
    end
    reg_write(A_RUN, 32'h8);
    access_across_fs_pulse(1'b1, A_COEF_CMD, 32'h0000_0387 | (32'(write) << 16), fall_ns, data, err);

    // Row for a write, staging words for a read
    if (write) begin
      read_row(3, 135, after);
    end else begin
      for (int word = 0; word < ROW_WORDS; word++) begin
        reg_read(12'(A_COEF_DATA0 + word), data);
        after[32*word +: 32] = data;
      end
    end
    what = $sformatf("row %s of band E6 with rst_fs_n falling %0.1f ns after its take", write ? "write" : "read", fall_ns);
    if (!err && after !== (write ? staged : stored))
      fail($sformatf("%s: cfg_err = 0, %s %h, expected %h", what, write ? "row" : "staging words", after,
                     write ? staged : stored));
    else if (after !== staged && after !== stored)
      fail($sformatf("%s: %s %h, neither %h nor %h", what, write ? "row" : "staging words", after, stored, staged));
    if (write) stored = after;
  endtask

  // Register write and row writes cut by each reset
  task automatic run_cut_access();
    logic [31:0] data;
    bit          err;
    row_t        old_row;
    row_t        after;
    row_t        written;
    row_t        stored;
    int          cut_cycle;
    int          refused;
    power_on();

    // Register write cut by rst_fs_n: refused, lost, never replayed
    @(negedge clk_cfg);
    cfg_we    = 1'b1;
    cfg_addr  = A_LANE_SEL;
    cfg_wdata = 32'h1B;
    cfg_req   = 1'b1;
    port_busy = 1'b1;
    @(posedge clk_cfg);
    #1.5ns;
    cut_cycle = cfg_cycle;
    assert_fs_reset();
    wait_ack(err);
    if (!err) fail("LANE_SEL write cut by rst_fs_n answered with cfg_err = 0");

    // Staging stays reachable while the sample side is in reset, the rest is refused
    reg_write(A_COEF_DATA0 + 1, 32'hA5A5_0101);
    reg_expect(A_COEF_DATA0 + 1, 32'hA5A5_0101, "COEF_DATA1 during rst_fs_n");
    reg_read(A_LANE_SEL, data, 1'b1);
    reg_write(band_addr(2, B_QSTEP), 32'h33, 1'b1);
    reg_write(A_COEF_CMD, 32'h0000_0010, 1'b1);
    #200ns;
    release_fs_reset();
    wait_ready();
    reg_expect(A_LANE_SEL, 32'hE4, "LANE_SEL after a write cut by rst_fs_n");
    reg_expect(band_addr(2, B_QSTEP), 32'h10, "QSTEP after a write refused in reset");
    wait_frames(10);
    reg_expect(A_LANE_SEL, 32'hE4, "LANE_SEL ten frames later (no replay)");

    // Row writes cut by rst_cfg_n, early and late
    for (int cut = 0; cut < 2; cut++) begin
      int row;
      row = 200 + cut;
      read_row(0, row, old_row);
      written = random_row();
      start_row_write(0, row, written, cut == 0 ? 1 : 6);
      rst_cfg_n = 1'b0;
      cfg_req   = 1'b0;
      port_busy = 1'b0;
      #20ns;
      rst_cfg_n = 1'b1;
      read_row(0, row, after);
      if (after !== old_row && after !== written)
        fail($sformatf("row %0d of band 0 after a write cut by rst_cfg_n is %h, neither old %h nor new %h",
                       row, after, old_row, written));
      else
        $display("INFO: row write cut by rst_cfg_n after %0d cycles left the %s row", cut == 0 ? 1 : 6,
                 after === written ? "new" : "old");
    end

    // Row writes cut by rst_fs_n, early and late
    for (int cut = 0; cut < 2; cut++) begin
      int row;
      row = 210 + cut;
      read_row(1, row, old_row);
      written = random_row();
      start_row_write(1, row, written, cut == 0 ? 1 : 4);
      cut_cycle = cfg_cycle;
      assert_fs_reset();
      wait_ack(err);

      // The reset status needs about three clk_cfg cycles to reach the port,
      // so only a later acknowledge must carry cfg_err
      if (!err && ack_cycle_cfg - cut_cycle > 3)
        fail($sformatf("row write cut by rst_fs_n answered with cfg_err = 0 %0d clk_cfg cycles after the pin fell",
                       ack_cycle_cfg - cut_cycle));
      if (!err)
        $display("INFO: row write acknowledged %0d clk_cfg cycles after rst_fs_n fell, before the reset status crossed",
                 ack_cycle_cfg - cut_cycle);
      #150ns;
      release_fs_reset();
      wait_ready();
      read_row(1, row, after);
      if (after !== old_row && after !== written)
        fail($sformatf("row %0d of band 1 after a write cut by rst_fs_n is %h, neither old %h nor new %h",
                       row, after, old_row, written));
      else if (!err && after !== written)
        fail($sformatf("row %0d of band 1 acknowledged without error but not written", row));
      else
        $display("INFO: row write cut by rst_fs_n after %0d cycles left the %s row", cut == 0 ? 1 : 4,
                 after === written ? "new" : "old");
    end

    // Reads of LANE_SEL and QTHR_INIT of band E6 with a short rst_fs_n
    // pulse falling 0.3 to 30 ns after the take
    refused = 0;
    for (int step = 0; step < 32; step++) begin
      read_across_fs_pulse(step % 2 ? band_addr(3, B_QTHR_INIT) : A_LANE_SEL, step % 2 ? 32'h6A67 : 32'h1B,
                           0.3 + 0.96 * step, err);
      refused += err;
    end
    $display("INFO: %0d of 32 reads across a rst_fs_n pulse refused", refused);

    // Row commands to running band E6 with the pulse falling 4 to 12 ns
    // after the take
    stored = random_row();
    write_row(3, 135, stored);
    write_row(3, 136, random_row());
    refused = 0;
    for (int step = 0; step < 12; step++) begin
      row_command_across_fs_pulse(step % 2, 4.0 + 0.75 * step, stored, err);
      refused += err;
    end
    $display("INFO: %0d of 12 row commands across a rst_fs_n pulse refused", refused);
  endtask

  // Stop and start, and a set change while running
  task automatic run_run_set();
    power_on();
    setup_tones();
    load_set(0, 2);
    load_set(0, 40, 1'b1);
    load_set(1, 7);
    write_set(32'h0000_0702);
    setup_bands(4'b0011, 1'b1);
    write_run(32'b0011);
    wait_frames(20);
    write_set(32'h0000_0728);
    wait_frames(20);
    write_run(32'b0001);
    wait_frames(4);
    write_run(32'b0011);
    wait_frames(12);
    write_run(32'b0000);
    wait_frames(6);
    write_run(32'b0001);
    wait_frames(14);
    write_run(32'b0000);
    wait_frames(6);
    check_epoch("run and set");

    // Requantizer near its threshold, after a reset
    assert_fs_reset();
    expect_quiet_after_fall();
    #200ns;
    release_fs_reset();
    wait_ready();
    quantizer_checks();
  endtask

  // DIVTEST slip of band 2, resync, STATUS.slip, realigned lanes
  task automatic run_resync();
    int realign_frame;
    int count;
    int skip_frame;
    int skip_count;
    int resync_frame;
    int resync_count;
    int restart_frame;
    power_on();
    setup_tones();
    load_set(1, 11);
    load_set(2, 12);
    write_set(32'h000C_0B00);
    setup_bands(4'b0110, 1'b1);
    write_run(32'b0110);
    wait_frames(15);

    slip_lane = 2;
    reg_write(band_addr(2, B_DIVTEST), 32'h1);
    skip_frame = ack_frame;
    skip_count = ack_count;
    ignore_lo[2].push_back(skip_edges(skip_frame, skip_count, 0) / 16 + 1);
    ignore_hi[2].push_back(1 << 30);
    wait_frames(6);
    reg_expect(band_addr(2, B_STATUS), 32'h0, "STATUS of band 2 before the resync");
    write_cmd(32'h1);
    resync_frame = ack_frame;
    resync_count = ack_count;
    realign_frame = access_hi + 4;
    wait_frames(6);
    slip_lane = -1;
    for (int b = 0; b < 4; b++)
      reg_expect(band_addr(b, B_STATUS), b == 2 ? 32'h1 : 32'h0, $sformatf("STATUS of band %0d after the resync", b));

    // Lane 2 back in phase 0, one output per frame
    wait_frames(8);
    count = 0;
    foreach (lane_outs[k]) if (lane_outs[k].lane == 2 && lane_outs[k].frame > realign_frame + 2) count++;
    if (count < frame - realign_frame - 3)
      fail($sformatf("lane 2 gave %0d outputs in the %0d frames after realignment", count, frame - realign_frame - 3));

    // STATUS.slip is write-one-to-clear
    reg_write(band_addr(2, B_STATUS), 32'h0);
    reg_expect(band_addr(2, B_STATUS), 32'h1, "STATUS of band 2 after writing 0");
    reg_write(band_addr(2, B_STATUS), 32'h1);
    reg_expect(band_addr(2, B_STATUS), 32'h0, "STATUS of band 2 after writing 1");

    // Restart of the realigned band against the model
    write_run(32'b0010);
    ignore_hi[2][0] = access_hi + 1;
    restart_frame   = access_hi + 1;
    wait_frames(8);
    write_run(32'b0110);
    wait_frames(20);
    check_epoch("resync");
    check_skip(2, skip_frame, skip_count, resync_frame, resync_count, restart_frame);
  endtask

  // Edge, in pair numbering, at which the counter skips for the DIVTEST write
  // landing at W = E - 28 (early = 0) or E - 27, with E at the acknowledge
  function automatic int skip_edges(int at_frame, int at_count, int late);
    int edge_w;
    edge_w = 16 * at_frame + at_count - 28 + late;
    for (int e = edge_w + 1; e <= edge_w + 4; e++)
      if (e % 4 == 2) return e;
    return -1;
  endfunction

  // Lane of a band after a DIVTEST skip and the resync that realigns it.
  // The outputs the skip leaves undefined are passed over, and only sign
  // bits are compared while the threshold has taken undefined counts.
  task automatic check_skip(input int band, input int skip_frame, input int skip_count,
                            input int resync_frame, input int resync_count, input int stop_frame);
    int               phase0 [int];
    int               phase3 [int];
    int               skip_k;
    int               skip_p;
    int               wrap_x;
    bit               found;
    int               s0;
    band_model        model;
    requantizer_model quant;
    longint           z_i [];
    longint           z_q [];
    longint           shifted_i [];
    longint           shifted_q [];
    int               checked;

    foreach (lane_outs[k]) if (lane_outs[k].lane == band) phase0[lane_outs[k].frame] = lane_outs[k].nibble;
    foreach (slip_outs[k]) if (slip_outs[k].lane == band) phase3[slip_outs[k].frame] = slip_outs[k].nibble;

    // Cadence under each landing edge and each resync frame the figures allow
    found = 1'b0;
    for (int late = 0; late < 2 && !found; late++) begin
      int edge_k;
      edge_k = skip_edges(skip_frame, skip_count, late);
      skip_k = edge_k / 16;
      skip_p = (edge_k % 16) / 4;
      for (int x = resync_frame - 1; x <= resync_frame && !found; x++) begin
        bit fits;
        if (x == resync_frame - 1 && resync_count >= 10) continue;
        if (x == resync_frame && resync_count <= 8) continue;
        fits = 1'b1;
        for (int f = skip_k - 2; f <= x + 4; f++) begin
          bit want0;
          bit want3;
          want0 = (f <= skip_k) || (f == x) || (f >= x + 2);
          want3 = (f >= skip_k + (skip_p == 3)) && (f <= x - 1);
          if (phase0.exists(f) != want0 || phase3.exists(f) != want3) fits = 1'b0;
        end
        if (fits && phase3.exists(x - 1) && phase0.exists(x) && phase3[x - 1] != phase0[x]) fits = 1'b0;
        if (fits) begin
          found  = 1'b1;
          wrap_x = x;
        end
      end
    end
    if (!found) begin
      fail($sformatf("band %0d: lane cadence after a DIVTEST acknowledged at count %0d of frame %0d and a resync at count %0d of frame %0d fits no skip frame and wrap frame",
                     band, skip_count, skip_frame, resync_count, resync_frame));
      return;
    end
    $display("INFO: band %0d skips at count %0d of frame %0d and wraps in frame %0d", band, 4 * skip_p + 2,
             skip_k, wrap_x);

    // Model of the run from its first output
    s0 = -1;
    foreach (phase0[f]) begin
      s0 = f - latency;
      break;
    end
    model = bands[band];
    model.nco.clear();
    foreach (strobe_events[k])
      model.nco.add_strobe(strobe_events[k].frame, strobe_events[k].armed[band],
                           strobe_events[k].phase[band], strobe_events[k].freq[band]);
    model.blank       = start_events[band][0].blank;
    model.default_set = int'((epoch_set >> (8 * band)) & 63);
    model.set_changes.delete();
    foreach (set_events[k]) begin
      set_change_t change;
      if (set_events[k].hi + 3 >= s0) fail("SET written while the slipped band runs");
      change.frame = set_events[k].hi + 3;
      change.set   = int'((set_events[k].value >> (8 * band)) & 63);
      model.set_changes.push_back(change);
    end
    model.filter(s0, stop_frame, z_i, z_q);
    model.filter(s0, stop_frame, shifted_i, shifted_q, 1);
    quant = new();
    quant.start(start_events[band][0].cfg);
    checked = 0;
    for (int s = s0; s <= wrap_x - 3; s++) begin
      logic [3:0] nibble;
      int         lane_frame;
      nibble = quant.quantize(z_i[s - s0], z_q[s - s0]);

      // Last output as the model, in phase 3 of frame K (K + 1 at p = 3)
      if (s == skip_k - 2 + (skip_p == 3)) begin
        lane_frame = s + 2;
        if (!phase3.exists(lane_frame) || phase3[lane_frame] != nibble)
          fail($sformatf("band %0d: output of frame %0d in phase 3 of frame %0d is %04b, model %04b", band, s,
                         lane_frame, phase3.exists(lane_frame) ? phase3[lane_frame] : 0, nibble));
        checked++;
      end

      // Frames one pair earlier, sign bits, once the line holds no output
      // of halfband 2 from before the skip
      if (s >= skip_k + HISTORY_FRAMES) begin
        logic [3:0] signs;
        lane_frame = s + 2;
        signs = {shifted_i[s - s0] < 0, 1'b0, shifted_q[s - s0] < 0, 1'b0};
        if (phase3.exists(lane_frame) && (phase3[lane_frame] & 4'b1010) != signs)
          fail($sformatf("band %0d: sign bits of frame %0d in phase 3 of frame %0d are %04b, frames one pair earlier give %04b",
                         band, s, lane_frame, phase3[lane_frame] & 4'b1010, signs));
        checked++;
      end
    end

    // After the wrap: sign bits as the model from the output of frame
    // X + HISTORY_FRAMES, in lane frame X + 3 + HISTORY_FRAMES
    for (int f = wrap_x + 3 + HISTORY_FRAMES; f <= stop_frame; f++) begin
      logic [3:0] signs;
      if (!phase0.exists(f) || f - latency > stop_frame) continue;
      signs = {z_i[f - latency - s0] < 0, 1'b0, z_q[f - latency - s0] < 0, 1'b0};
      if ((phase0[f] & 4'b1010) != signs)
        fail($sformatf("band %0d: sign bits of lane frame %0d after the resync are %04b, model %04b", band, f,
                       phase0[f] & 4'b1010, signs));
      checked++;
    end
    $display("INFO: band %0d: %0d outputs between the DIVTEST write and the stop against the figures", band, checked);
  endtask

  // rst_fs_n pulses at four successive counts while every band runs, band L1
  // one count ahead of the others after a DIVTEST skip. Each band thus takes
  // its reset at every step within a clk_q cycle, one of them a clk_q edge.
  task automatic run_reset_phase();
    power_on();
    setup_tones();
    load_shared_set(0);

    for (int step = 0; step < 4; step++) begin
      write_run(32'hF);
      wait_frames(step == 0 ? 24 : 10);

      // Skip of band L1
      slip_lane = 0;
      reg_write(band_addr(0, B_DIVTEST), 32'h1);
      ignore_lo[0].push_back(access_lo);
      ignore_hi[0].push_back(1 << 30);
      wait_frames(2);
      check_epoch($sformatf("before pulse %0d", step));

      // Bands still running, so frame_ok is high when the reset arrives
      for (int lane = 1; lane < 4; lane++)
        if (lane_seen_cycles[lane].size() == 0 || cycle - lane_seen_cycles[lane][$] > 16)
          fail($sformatf("lane %0d gave no output in the frame before pulse %0d", lane, step));

      pulse_fs_reset(step);
      wait_ready();
      slip_lane = -1;
    end

    // Restart after the last pulse
    write_run(32'hF);
    wait_frames(12);
    check_epoch("after the last pulse");
  endtask

  // NCO strobes: armed, two PHASE writes, frequency change alone, with a resync
  task automatic run_strobe();
    power_on();
    setup_tones();
    for (int b = 0; b < 3; b++) load_set(b, 13);
    write_set(32'h000D_0D0D);
    setup_bands(4'b0111, 1'b1);
    write_run(32'b0111);
    wait_frames(12);
    reg_expect(band_addr(0, B_NCO_STAT), 32'h0, "NCO_STAT of band 0 after its strobe");

    write_phase(0, 32'h0123_4567);
    write_phase(0, 32'hC001_D00D);
    write_freq(0, freq_word(0) + 32'h0010_0000);
    write_freq(1, freq_word(1) - 32'h0020_0000);
    reg_expect(band_addr(0, B_NCO_STAT), 32'h1, "NCO_STAT of band 0 after PHASE writes");
    reg_expect(band_addr(1, B_NCO_STAT), 32'h0, "NCO_STAT of band 1 with only FREQ written");
    reg_expect(band_addr(0, B_PHASE), 32'hC001_D00D, "pending PHASE of band 0");
    reg_expect(band_addr(1, B_FREQ), freq_reg[1], "pending FREQ of band 1");
    write_cmd(32'h2);
    wait_frames(12);
    reg_expect(band_addr(0, B_NCO_STAT), 32'h0, "NCO_STAT of band 0 after the second strobe");

    write_phase(2, 32'h7FFF_0000);
    write_cmd(32'h3, 4);
    wait_frames(14);
    for (int b = 0; b < 4; b++)
      reg_expect(band_addr(b, B_STATUS), 32'h0, $sformatf("STATUS of band %0d after a resync with no slip", b));
    wait_frames(6);
    check_epoch("strobe");
  endtask

  // Long carries in the NCO's sample-1 sum. With FREQ = 0x7FFFFFFF or
  // 0xFFFFFFFF every bit below 31 generates or propagates, and the
  // accumulator falls by 2 a pair. A phase below 512 with bits 28 to 22 at 0
  // carries from its low bits into bit 22 and beyond at every pair until it
  // wraps, through every propagate term above its highest set bit, and from
  // bit 4 into bit 29 over its last 16 pairs. Each new phase lies half a turn
  // from the last, so that the strobe frame shows in the outputs, and is
  // armed while the window before it runs.
  //
  // These words mix at DC and at half the sample rate, away from every tone,
  // so the tones stop and the outputs carry noise alone, where a wrong carry
  // shows best. On noise alone a strobe frame and the next can give the same
  // nibbles, so a DC and a half-rate level are added from before each CMD
  // write until the last frame that its strobe can reach.
  task automatic run_nco_carry();
    logic [31:0] words [4];
    words = '{32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'hFFFF_FFFF};
    power_on();
    setup_tones();
    load_shared_set(0);
    setup_bands(4'hF, 1'b1);
    write_run(32'hF);

    foreach (tone_amp[k]) tone_amp[k] = 0.0;
    for (int window = 0; window < 6; window++) begin
      for (int b = 0; b < 4; b++) begin
        if (window == 0) write_freq(b, words[b]);
        write_phase(b, (32'(b + 4 * (window % 2)) << 29) | 32'(32'h1FF - 2 * b - 32 * window));
      end
      offset_level  = 8.0;
      nyquist_level = 8.0;
      write_cmd(32'h2);
      wait_frames(4);
      offset_level  = 0.0;
      nyquist_level = 0.0;
    end
    wait_frames(24);
    write_run(32'h0);
    wait_frames(6);
    check_epoch("nco carry");
  endtask

  // Lane outputs of one lane in frames first .. last
  function automatic int lane_count(int lane, int first, int last);
    int count;
    count = 0;
    foreach (lane_outs[k])
      if (lane_outs[k].lane == lane && lane_outs[k].frame >= first && lane_outs[k].frame <= last) count++;
    return count;
  endfunction

  // QINV set and cleared in traffic, with blank, a stopped band and rst_fs_n
  task automatic run_qinv();
    int stop_frame;
    power_on();
    setup_tones();
    ovr_per_mille = 40;
    load_shared_set(0);
    setup_bands(4'hF, 1'b1);
    write_run(32'hF);
    wait_frames(4);

    // Each band in turn, so that the acknowledges fall at many counts
    for (int round = 0; round < 4; round++)
      for (int b = 0; b < 4; b++) begin
        write_ctrl(b, 1'b0, 1'b1);
        wait_fs(3 * b + 7 * round);
        write_ctrl(b, 1'b0, 1'b0);
      end

    // blank and QINV in one write
    for (int b = 0; b < 4; b++) write_ctrl(b, 1'b1, 1'b1);
    wait_frames(6);
    write_ctrl(1, 1'b0, 1'b0);
    write_ctrl(2, 1'b0, 1'b1);
    write_ctrl(3, 1'b1, 1'b0);
    for (int b = 0; b < 4; b++)
      reg_expect(band_addr(b, B_CTRL), {30'd0, qinv_reg[b], blank_reg[b]}, $sformatf("CTRL of band %0d", b));

    // Stopped band E6 with QINV at 1: its lane stays quiet
    write_run(32'h7);
    stop_frame = ack_frame;
    write_ctrl(3, 1'b0, 1'b1);
    wait_frames(10);
    if (lane_count(3, stop_frame + 2, frame) != 0)
      fail($sformatf("lane 3 gave %0d outputs from frame %0d with band E6 stopped and QINV at 1",
                     lane_count(3, stop_frame + 2, frame), stop_frame + 2));
    write_run(32'hF);
    wait_frames(10);
    check_epoch("qinv");

    // rst_fs_n with QINV at 1: the output of the next frame leaves after a
    // fall at count 11 or later and keeps its QINV, none leaves after a fall
    // at count 10 or earlier
    for (int pulse = 0; pulse < 2; pulse++) begin
      int          fall_count;
      int          fall_frame;
      logic [31:0] data;
      bit          err;
      fall_count = (pulse == 0) ? 11 : 10;
      for (int b = 0; b < 4; b++) if (b != 1) write_ctrl(b, 1'b0, 1'b1);
      wait_frames(6);
      do begin
        @(negedge clk_fs);
        #10ps;
      end while (count_c != fall_count);
      fall_frame = frame;
      assert_fs_reset();
      expect_quiet_after_fall();
      wait_fs(24);
      for (int lane = 0; lane < 4; lane++)
        if (lane_count(lane, fall_frame + 1, frame) != (fall_count >= 11))
          fail($sformatf("lane %0d gave %0d outputs after rst_fs_n fell at count %0d", lane,
                         lane_count(lane, fall_frame + 1, frame), fall_count));
      check_epoch($sformatf("rst_fs_n at count %0d", fall_count));

      // Release, and an access in the first clk_cfg cycle after it
      #300ns;
      @(posedge clk_cfg);
      #2.1ns;
      release_fs_reset();
      cfg_access(1'b0, band_addr(0, B_CTRL), 32'd0, data, err);
      if (!err) fail("access in the first clk_cfg cycle after rst_fs_n rose was not refused");
      wait_ready();
      for (int b = 0; b < 4; b++)
        reg_expect(band_addr(b, B_CTRL), 32'h0, $sformatf("CTRL of band %0d after rst_fs_n", b));
      setup_bands(4'hF, 1'b0);
      write_run(32'hF);
      wait_frames(4);
    end
    wait_frames(8);
    check_epoch("after rst_fs_n");
  endtask

  // Requantizer near its threshold, windows of one and two outputs.
  // Taps of -2 to 2 keep each polyphase sum within a few hundred of 0, so the
  // sign bit turns on the low bits of every product. Taps up to 1000 keep z
  // within a few steps of a threshold that moves by 1 to 3.
  task automatic quantizer_checks();
    quant_cfg_t cfg [4];
    setup_tones();
    stim_mode = MODE_QUIET;
    for (int b = 0; b < 4; b++) begin
      load_scaled_set(b, 30 + b, 2);
      load_scaled_set(b, 40 + b, 1000);
    end
    cfg[0] = '{qwin: 0, qtarget: 1, qstep: 1, qthr_init: 0};
    cfg[1] = '{qwin: 1, qtarget: 1, qstep: 1, qthr_init: 2};
    cfg[2] = '{qwin: 0, qtarget: 1, qstep: 1, qthr_init: 0};
    cfg[3] = '{qwin: 2, qtarget: 2, qstep: 3, qthr_init: 5};
    for (int b = 0; b < 4; b++) begin
      write_quant(b, cfg[b]);
      write_freq(b, freq_word(b));
      write_phase(b, 32'h2468_ACE1 * (b + 3));
    end
    write_cmd(32'h2);

    // L1 and L5 on small taps first, then on the larger ones
    write_set(32'h2B20_291E);
    write_run(32'hF);
    wait_frames(50);
    write_set(32'h212A_1F28);
    wait_frames(50);
    write_run(32'h0);
    wait_frames(6);
    foreach (threshold_after[b]) threshold_after[b] = -1;
    check_epoch("quantizer");

    // QTHR of a stopped band holds the threshold after its last output
    for (int b = 0; b < 4; b++) begin
      if (threshold_after[b] < 0) fail($sformatf("band %0d: no model threshold after its last output", b));
      else reg_expect(band_addr(b, B_QTHR), 32'(threshold_after[b]), $sformatf("QTHR of band %0d after the stop", b));
    end
  endtask

  // ==========================================================================
  // AGC
  // ==========================================================================

  // Edge whose capture gives pair index e
  function automatic int edge_of_pair(int pair);
    return lock_cycle + pair;
  endfunction

  task automatic expect_word(input int at_cycle, input int expected, input string what);
    if (!att_log.exists(at_cycle)) fail($sformatf("%s: no att_word record at edge %0d", what, at_cycle));
    else if (att_log[at_cycle] != 6'(expected))
      fail($sformatf("%s: att_word = %0d after edge %0d, expected %0d", what, att_log[at_cycle], at_cycle, expected));
  endtask

  task automatic run_agc();
    logic [31:0] data;
    int word;
    int flag;
    int window_end;
    int window;
    int step_delay;
    int counts [8];
    power_on();
    stim_mode = MODE_QUIET;

    // Manual word, fast attack off
    expect_word(cycle, 32, "manual reset word");
    flag = cycle + 20;
    ovr_at_edge[flag] = 1'b1;
    wait_fs(30);
    for (int c = flag; c <= flag + 6; c++) expect_word(c, 32, "flag with AGC_CTRL.enable = 0");

    // Quiet input, no upper-bin counts, target 0: no window steps
    reg_write(A_AGC_UPPER, 32'h7);
    reg_write(A_AGC_TARGET, 32'h0);
    reg_write(A_AGC_WINDOW, 32'd128);
    if (store.sample0.size() > 1024 - 32) fail("AGC_WINDOW written too late for the second window");
    reg_write(A_AGC_CTRL, 32'h2801);
    wait_fs(4);
    word = 40;
    expect_word(cycle, word, "loop start from the manual word");

    // One flag: the step at the pins two edges after capture
    flag = cycle + 10;
    ovr_at_edge[flag] = 1'b1;
    wait_fs(20);
    expect_word(flag, word, "before the fast attack");
    expect_word(flag + 1, word, "one edge after the flag's capture");
    expect_word(flag + 2, word + 4, "fast attack two edges after the flag's capture");
    word += 4;
    wait_fs(30);

    // 30-cycle overload: one step only
    flag = cycle + 10;
    for (int c = 0; c < 30; c++) ovr_at_edge[flag + c] = 1'b1;
    wait_fs(75);
    expect_word(flag + 2, word + 4, "first step of a 30-cycle overload");
    for (int c = flag + 3; c < flag + 60; c++) expect_word(c, word + 4, "hold-off of a 30-cycle overload");
    word += 4;

    // Hold-off edge: flags at E, E + 32 and E + 33
    flag = cycle + 10;
    ovr_at_edge[flag]      = 1'b1;
    ovr_at_edge[flag + 32] = 1'b1;
    ovr_at_edge[flag + 33] = 1'b1;
    wait_fs(50);
    expect_word(flag + 2, word + 4, "flag at E");
    expect_word(flag + 34, word + 4, "flag at E + 32 inside the hold-off");
    expect_word(flag + 35, word + 8, "flag at E + 33 after the hold-off");
    word += 8;

    // Saturation at 63
    reg_write(A_AGC_FAST, 32'h200F);
    for (int k = 0; k < 2; k++) begin
      flag = cycle + 10;
      ovr_at_edge[flag] = 1'b1;
      wait_fs(45);
      word = (word + 15 > 63) ? 63 : word + 15;
      expect_word(flag + 2, word, "fast attack near full scale");
    end
    reg_expect(A_AGC_WORD, 32'(word), "AGC_WORD");

    // Manual words below 32, and every bit at both levels
    reg_write(A_AGC_CTRL, 32'h1500);
    wait_fs(4);
    for (int c = cycle - 3; c <= cycle; c++) expect_word(c, 21, "manual word 21");
    reg_expect(A_AGC_WORD, 32'd21, "AGC_WORD of manual word 21");
    reg_write(A_AGC_CTRL, 32'h2A00);
    wait_fs(4);
    for (int c = cycle - 3; c <= cycle; c++) expect_word(c, 42, "manual word 42");

    // Hold-off lengths: a flag at the last edge inside is ignored, one at the next edge is taken
    begin
      int holdoffs [5];
      int starts   [5];
      holdoffs = '{0, 1, 5, 17, 100};
      starts   = '{10, 2, 21, 14, 26};
      foreach (holdoffs[k]) begin
        int length;
        int base;
        length = holdoffs[k];
        base   = starts[k];
        reg_write(A_AGC_CTRL, 32'(base) << 8);
        reg_write(A_AGC_FAST, (32'(length) << 8) | 32'h1);
        reg_write(A_AGC_CTRL, (32'(base) << 8) | 32'h1);
        wait_fs(4);
        flag = cycle + 10;
        ovr_at_edge[flag] = 1'b1;
        if (length > 0) ovr_at_edge[flag + length] = 1'b1;
        ovr_at_edge[flag + length + 1] = 1'b1;
        wait_fs(length + 20);
        expect_word(flag + 1, base, $sformatf("hold-off %0d, before the first flag", length));
        for (int c = flag + 2; c <= flag + length + 2; c++)
          expect_word(c, base + 1, $sformatf("hold-off %0d, first flag taken, later ones ignored", length));
        expect_word(flag + length + 3, base + 2, $sformatf("hold-off %0d, flag at the first edge after it", length));
      end
    end

    // Window loop: quiet input below the target walks the word down from 33
    reg_write(A_AGC_CTRL, 32'h2100);
    reg_write(A_AGC_CTRL, 32'h2101);
    reg_write(A_AGC_FAST, 32'h2004);
    reg_write(A_AGC_UPPER, 32'h3);
    reg_write(A_AGC_TARGET, 32'd40);
    window = 128;
    while (store.sample0.size() < 1024 + 8) @(negedge clk_fs);
    step_delay = -1;
    for (int k = 0; k < 6; k++) begin
      int end_pair;
      int occupancy;
      int expected;
      end_pair   = 1024 + window * ((store.sample0.size() - 1024) / window + 1);
      window_end = edge_of_pair(end_pair - 1);
      while (cycle < window_end + 12) @(negedge clk_fs);
      agc_histogram(store, end_pair - window, window, counts);
      occupancy = agc_occupancy(counts, 3);
      word      = att_log[window_end - 1];
      expected  = (occupancy > 40) ? word + 1 : (occupancy < 40 ? word - 1 : word);
      if (expected > 63) expected = 63;
      if (expected < 0)  expected = 0;
      if (k == 3) stim_mode = MODE_LOUD;
      for (int d = 0; d <= 10; d++)
        if (att_log[window_end + d] != att_log[window_end - 1] && step_delay < 0) step_delay = d;
      if (att_log[window_end + 10] != 6'(expected))
        fail($sformatf("window ending with pair %0d: occupancy %0d, word %0d, expected %0d", end_pair - 1,
                       occupancy, att_log[window_end + 10], expected));
    end
    if (step_delay < 0) fail("no window step seen");
    else $display("INFO: window step at the pins %0d edges after the window's last capture", step_delay);
    if (store.sample0.size() > 0) begin
      logic [31:0] hist;
      int          agrees;
      reg_read(A_AGC_HIST0 + 7, hist);
      agrees = 0;
      for (int k = 1; k <= 4; k++) begin
        int end_pair;
        end_pair = 1024 + window * ((store.sample0.size() - 1024) / window - k + 1);
        agc_histogram(store, end_pair - window, window, counts);
        if (hist == 32'(counts[7])) agrees++;
      end
      if (agrees == 0) fail($sformatf("AGC_HIST7 = %0d agrees none of the last four windows", hist));
    end

    // Fast attack and window step in one cycle: the window step is dropped
    if (step_delay >= 2) begin
      int end_pair;
      end_pair   = 1024 + window * ((store.sample0.size() - 1024) / window + 2);
      window_end = edge_of_pair(end_pair - 1);
      ovr_at_edge[window_end + step_delay - 2] = 1'b1;
      while (cycle < window_end + 12) @(negedge clk_fs);
      word = att_log[window_end - 1];
      expect_word(window_end + step_delay, (word + 4 > 63) ? 63 : word + 4, "fast attack and window step together");
    end else begin
      note("window step too early after the window's last capture to place a fast attack beside it");
    end

    // Floor: the loop steps down from 1 and holds 0
    stim_mode = MODE_QUIET;
    reg_write(A_AGC_CTRL, 32'h0100);
    reg_write(A_AGC_CTRL, 32'h0101);
    wait_fs(6 * window);
    for (int c = cycle - 2 * window - 4; c <= cycle; c++) expect_word(c, 0, "word held at 0 by quiet windows");

    // Every att_word bit seen at 0 and at 1 since the divider wrap
    begin
      logic [5:0] seen_low;
      logic [5:0] seen_high;
      seen_low  = '0;
      seen_high = '0;
      foreach (att_log[c]) begin
        if (c <= lock_cycle) continue;
        seen_low  |= ~att_log[c];
        seen_high |= att_log[c];
      end
      if (seen_low != 6'h3F || seen_high != 6'h3F)
        fail($sformatf("att_word bits seen low %b and high %b", seen_low, seen_high));
    end
  endtask

  // ==========================================================================
  // Registers and the output mux
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] data;
    row_t        after;
    power_on();

    // Reset values
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_RUN, 32'h0, "RUN reset");
    reg_expect(A_SET, 32'h0, "SET reset");
    reg_expect(A_LANE_SEL, 32'hE4, "LANE_SEL reset");
    reg_expect(A_CMD_STAT, 32'h0, "CMD_STAT reset");
    reg_expect(A_AGC_CTRL, 32'h2000, "AGC_CTRL reset");
    reg_expect(A_AGC_WINDOW, 32'h400, "AGC_WINDOW reset");
    reg_expect(A_AGC_TARGET, 32'h100, "AGC_TARGET reset");
    reg_expect(A_AGC_UPPER, 32'h6, "AGC_UPPER reset");
    reg_expect(A_AGC_FAST, 32'h2004, "AGC_FAST reset");
    reg_expect(A_AGC_WORD, 32'h20, "AGC_WORD reset");
    reg_expect(A_COEF_CMD, 32'h0, "COEF_CMD reset");
    for (int b = 0; b < 4; b++) begin
      reg_expect(band_addr(b, B_CTRL), 32'h0, "CTRL reset");
      reg_expect(band_addr(b, B_FREQ), 32'h0, "FREQ reset");
      reg_expect(band_addr(b, B_PHASE), 32'h0, "PHASE reset");
      reg_expect(band_addr(b, B_NCO_STAT), 32'h0, "NCO_STAT reset");
      reg_expect(band_addr(b, B_QWIN), 32'h100, "QWIN reset");
      reg_expect(band_addr(b, B_QTARGET), 32'h100, "QTARGET reset");
      reg_expect(band_addr(b, B_QSTEP), 32'h10, "QSTEP reset");
      reg_expect(band_addr(b, B_QTHR_INIT), 32'h400, "QTHR_INIT reset");
      reg_expect(band_addr(b, B_QTHR), 32'h400, "QTHR reset");
      reg_expect(band_addr(b, B_STATUS), 32'h0, "STATUS reset");
    end

    // Unnamed bits read as 0
    reg_write(A_LANE_SEL, 32'hFFFF_FFFF);
    reg_expect(A_LANE_SEL, 32'hFF, "LANE_SEL width");
    reg_write(A_LANE_SEL, 32'hE4);
    reg_write(A_SET, 32'hFFFF_FFFF);
    reg_expect(A_SET, 32'h3F3F_3F3F, "SET width");
    reg_write(A_SET, 32'h0);
    reg_write(A_AGC_WINDOW, 32'hFFFF_FFFF);
    reg_expect(A_AGC_WINDOW, 32'hFFFF, "AGC_WINDOW width");
    reg_write(A_AGC_TARGET, 32'hFFFF_FFFF);
    reg_expect(A_AGC_TARGET, 32'h1FFFF, "AGC_TARGET width");
    reg_write(A_AGC_UPPER, 32'hFFFF_FFFF);
    reg_expect(A_AGC_UPPER, 32'h7, "AGC_UPPER width");
    reg_write(A_AGC_FAST, 32'hFFFF_FFFF);
    reg_expect(A_AGC_FAST, 32'hFF0F, "AGC_FAST width");
    reg_write(A_AGC_CTRL, 32'hFFFF_FFFE);
    reg_expect(A_AGC_CTRL, 32'h3F00, "AGC_CTRL width");
    reg_write(A_AGC_CTRL, 32'h2000);
    reg_write(A_AGC_FAST, 32'h2004);
    reg_write(band_addr(1, B_CTRL), 32'hFFFF_FFFE);
    reg_expect(band_addr(1, B_CTRL), 32'h2, "CTRL width");
    reg_write(band_addr(1, B_QWIN), 32'hFFFF_FFFF);
    reg_expect(band_addr(1, B_QWIN), 32'hFFF, "QWIN width");
    reg_write(band_addr(1, B_QTARGET), 32'hFFFF_FFFF);
    reg_expect(band_addr(1, B_QTARGET), 32'h1FFF, "QTARGET width");
    reg_write(band_addr(1, B_QSTEP), 32'hFFFF_FFFF);
    reg_expect(band_addr(1, B_QSTEP), 32'hFF, "QSTEP width");
    reg_write(band_addr(1, B_QTHR_INIT), 32'hFFFF_FFFF);
    reg_expect(band_addr(1, B_QTHR_INIT), 32'h3FFFF, "QTHR_INIT width");

    // Every band keeps its full words through writes to its other registers
    for (int b = 0; b < 4; b++) begin
      reg_write(band_addr(b, B_QWIN), 32'hFFFF_FFFF);
      reg_write(band_addr(b, B_QTARGET), 32'hFFFF_FFFF);
      reg_write(band_addr(b, B_QSTEP), 32'hFFFF_FFFF);
      reg_write(band_addr(b, B_QTHR_INIT), 32'hFFFF_FFFF);
      reg_write(band_addr(b, B_FREQ), 32'hFFFF_FFFF);
      reg_write(band_addr(b, B_CTRL), 32'h0);
      reg_expect(band_addr(b, B_QWIN), 32'hFFF, $sformatf("QWIN of band %0d", b));
      reg_expect(band_addr(b, B_QTARGET), 32'h1FFF, $sformatf("QTARGET of band %0d", b));
      reg_expect(band_addr(b, B_QSTEP), 32'hFF, $sformatf("QSTEP of band %0d", b));
      reg_expect(band_addr(b, B_QTHR_INIT), 32'h3FFFF, $sformatf("QTHR_INIT of band %0d", b));
      reg_expect(band_addr(b, B_FREQ), 32'hFFFF_FFFF, $sformatf("FREQ of band %0d", b));
      reg_write(band_addr(b, B_FREQ), 32'h0);
    end
    reg_write(band_addr(3, B_FREQ), 32'hDEAD_BEEF);
    reg_expect(band_addr(3, B_FREQ), 32'hDEAD_BEEF, "FREQ");
    reg_write(band_addr(3, B_FREQ), 32'h0);
    for (int word = 0; word < 4; word++) begin
      reg_write(12'(A_COEF_DATA0 + word), 32'h1111_1111 * (word + 3));
      reg_expect(12'(A_COEF_DATA0 + word), 32'h1111_1111 * (word + 3), "COEF_DATA");
    end

    // Unmapped addresses
    begin
      logic [11:0] holes [14];
      holes = '{12'h006, 12'h007, 12'h00E, 12'h00F, 12'h018, 12'h01F, 12'h025, 12'h0FF,
                12'h10B, 12'h13F, 12'h18C, 12'h1FF, 12'h200, 12'hFFF};
      foreach (holes[k]) begin
        reg_read(holes[k], data, 1'b1);
        reg_write(holes[k], 32'hFFFF_FFFF, 1'b1);
      end
    end

    // Writes to read-only registers
    reg_write(A_ID, 32'h0, 1'b1);
    reg_write(A_CMD_STAT, 32'h3, 1'b1);
    reg_write(A_AGC_WORD, 32'h3F, 1'b1);
    reg_write(A_AGC_HIST0 + 3, 32'h55, 1'b1);
    reg_write(band_addr(1, B_NCO_STAT), 32'h1, 1'b1);
    reg_write(band_addr(3, B_QTHR), 32'h5, 1'b1);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_expect(A_AGC_WORD, 32'h20, "AGC_WORD after a write");
    reg_expect(band_addr(1, B_NCO_STAT), 32'h0, "NCO_STAT after a write");
    reg_expect(band_addr(3, B_QTHR), 32'h400, "QTHR after a write");

    // Output mux: lanes against the model under four selections
    setup_tones();
    for (int b = 0; b < 4; b++) load_set(b, 20 + b);
    write_set(32'h1716_1514);
    setup_bands(4'hF, 1'b1);
    write_run(32'hF);
    wait_frames(10);
    write_lane_sel(32'h1B);
    wait_frames(8);
    write_lane_sel(32'h00);
    wait_frames(8);
    write_lane_sel(32'h9C);
    wait_frames(8);

    // Staging words above a 64-bit row: held through the row writes of the
    // four sets, whose outputs match the model's 64-bit rows
    for (int word = ROW_WORDS; word < 4; word++)
      reg_expect(12'(A_COEF_DATA0 + word), 32'h1111_1111 * (word + 3),
                 $sformatf("COEF_DATA%0d held through row writes", word));

    // COEF_CMD to a running band is refused and leaves the row
    write_row(1, 21 * 4, random_row(), 1'b1);
    write_run(32'hD);
    wait_frames(6);
    read_row(1, 21 * 4, after);
    if (after !== bands[1].rows[21][0])
      fail("row of a running band changed by a refused COEF_CMD");
    reg_expect(A_COEF_CMD, 32'h0000_0154, "COEF_CMD reads the last read command");

    // Above the row again: 0 after the read, then held as written
    for (int word = ROW_WORDS; word < 4; word++) begin
      reg_write(12'(A_COEF_DATA0 + word), 32'hA5C3_0000 | 32'(word));
      reg_expect(12'(A_COEF_DATA0 + word), 32'hA5C3_0000 | 32'(word), $sformatf("COEF_DATA%0d written after a row read", word));
    end
    wait_frames(4);
    check_epoch("registers");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    void'($urandom(seed));

    error_count      = 0;
    unchecked_count  = 0;
    checked_runs     = 0;
    cycle            = 0;
    cfg_cycle        = 0;
    locked           = 1'b0;
    count_c          = 0;
    frame            = 0;
    lock_cycle       = -1;
    low_run          = 0;
    last_rise        = -1;
    lane_clk_last    = 1'b0;
    fs_reset_window  = 1'b1;
    fs_reset_fall_cycle = 0;
    fs_reset_rise_cycle = -1;
    fs_rise_index    = 0;
    cfg_rise_time    = 0.0;
    min_lock_delay   = 64;
    quiet_expected   = 1'b0;
    slip_lane        = -1;
    checks_on        = 1'b0;
    port_busy        = 1'b0;
    cfg_ack_last     = 1'b0;
    latency          = -1;
    sample_index     = 0;
    stim_mode        = MODE_QUIET;
    ovr_per_mille    = 0;
    drive0           = 0;
    drive1           = 0;
    drive_ovr        = 1'b0;
    adc_data0        = '0;
    adc_data1        = '0;
    adc_ovr          = 1'b0;
    cfg_req          = 1'b0;
    cfg_we           = 1'b0;
    cfg_addr         = '0;
    cfg_wdata        = '0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    rst_fs_n         = 1'b0;
    rst_cfg_n        = 1'b0;
    foreach (tone_freq[k]) begin
      tone_freq[k] = 0.0;
      tone_amp[k]  = 0.0;
    end
    offset_level     = 0.0;
    nyquist_level    = 0.0;
    reset_shadows();
    store      = new();
    table_main = new();
    for (int b = 0; b < 4; b++) bands[b] = new(table_main, store);
    clear_epoch_events();

    fs_low_ps  = int'(period_ns * 1000.0) / 2;
    fs_high_ps = int'(period_ns * 1000.0) - fs_low_ps;
    $display("INFO: run %s, seed %0d, clk_fs period %0d ps", test_name, seed, fs_low_ps + fs_high_ps);

    case (test_name)
      "workload":    run_workload();
      "reset_fs":    run_reset_fs();
      "reset_cfg":   run_reset_cfg();
      "cut_access":  run_cut_access();
      "run_set":     run_run_set();
      "resync":      run_resync();
      "strobe":      run_strobe();
      "agc":         run_agc();
      "registers":   run_registers();
      "reset_phase": run_reset_phase();
      "nco_carry":   run_nco_carry();
      "qinv":        run_qinv();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    if (checked_runs > 0 && latency < 0)
      fail("no run of outputs settled the lane latency");
    if (unchecked_count > 0)
      $display("NOTE: %0d lane outputs during LANE_SEL changes had no model value to compare", unchecked_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #60us;
    fail("watchdog: run did not finish within 60 us of simulated time");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
