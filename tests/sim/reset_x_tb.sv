// ===========================================================================
// reset_x_tb.sv : four-state reset of the whole top from unknowns
// ===========================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime FS_PERIOD  = 0.888889ns;
  localparam realtime CFG_PERIOD = 10ns;

  // Reset sequence end, counted from the pin release: two synchronizer
  // stages, the 64-cycle stretch and the 32-cycle status release on clk_fs,
  // two synchronizer stages and the 32-cycle drain on clk_cfg.
  localparam int FS_SEQUENCE  = 2 + 64 + 32;
  localparam int CFG_SEQUENCE = 2 + 32;

  localparam int FS_HOLD      = 200;
  localparam int FS_RUN       = 2000;
  localparam int MIN_PERIOD   = 4;

  // Resets of one side alone, and the register writes before them. QUIET
  // is longer than the AGC window at its reset length of 1024 pairs.
  localparam int          CFG_HOLD    = 20;
  localparam int          SIDE_RUN    = 500;
  localparam int          QUIET       = 1200;
  localparam int          REGISTER_CHECK = 64;
  localparam logic [11:0] ADDR_QWIN_L1 = 12'h104;
  localparam logic [11:0] ADDR_STAGING = 12'h020;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic        clk_fs;
  logic        rst_fs_n;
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
  logic        clk_cfg;
  logic        rst_cfg_n;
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
  ddc16_top dut (.*);

  localparam string TOP_LEVEL  = "ddc16_top";
  localparam string BAND_LEVEL = "ddc16_band";
`else
  ddc_top dut (.*);

  localparam string TOP_LEVEL  = "ddc_top";
  localparam string BAND_LEVEL = "ddc_band";
`endif

  // Gates and gated registers of the RTL, written by the generator
  gated_registers u_gated ();

  // -------------------------------------------------------------------------
  // Clocks and stimulus
  // -------------------------------------------------------------------------

  initial begin
    clk_fs = 1'b0;
    forever #(FS_PERIOD / 2) clk_fs = ~clk_fs;
  end

  initial begin
    clk_cfg = 1'b0;
    #3.217ns;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // Samples change on the falling edge, as at the ADC
  always @(negedge clk_fs) begin
    adc_data0 <= 8'($urandom);
    adc_data1 <= 8'($urandom);
    adc_ovr   <= ($urandom % 50) == 0;
  end

  initial begin
    rst_fs_n  = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------

  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("RESET-X FAIL %0t ps: %s", $realtime / 1ps, text);
  endfunction

  // Every control output, by name
  localparam int OUTPUTS = 11;

  function automatic logic [63:0] control_value(int index);
    case (index)
      0:  return 64'(att_word);
      1:  return 64'(clk_att);
      2:  return 64'(lane_clk);
      3:  return 64'(lane0_valid);
      4:  return 64'(lane1_valid);
      5:  return 64'(lane2_valid);
      6:  return 64'(lane3_valid);
      7:  return 64'(cfg_ack);
      8:  return 64'(cfg_err);
      9:  return 64'(scan_out);
      default: return 64'({lane3_iq, lane2_iq, lane1_iq, lane0_iq});
    endcase
  endfunction

  function automatic string control_text(int index);
    int widths[OUTPUTS] = '{6, 1, 1, 1, 1, 1, 1, 1, 1, 10, 16};
    logic [63:0] value = control_value(index);
    string text = "";
    for (int bit_index = widths[index] - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic string control_name(int index);
    string names[OUTPUTS] = '{"att_word", "clk_att", "lane_clk", "lane0_valid", "lane1_valid",
                              "lane2_valid", "lane3_valid", "cfg_ack", "cfg_err", "scan_out",
                              "lane0..3_iq"};
    return names[index];
  endfunction

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 13)
      result = {result, " "};
    return result;
  endfunction

  realtime known_since[OUTPUTS];
  bit      known_now[OUTPUTS];

  // Last instant at which each output went from unknown to known
  always @(clk_fs or clk_cfg) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control_value(index))) begin
        known_now[index] = 1'b0;
      end else if (!known_now[index]) begin
        known_now[index]   = 1'b1;
        known_since[index] = $realtime;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks after the reset sequence
  // -------------------------------------------------------------------------

  bit      checking;
  realtime release_time;
  realtime sequence_end;

  always @(posedge clk_fs or negedge clk_fs or posedge clk_cfg or negedge clk_cfg) begin
    if (checking) begin
      #1ps;
      for (int index = 0; index < OUTPUTS - 1; index++)
        if ($isunknown(control_value(index)))
          fail($sformatf("%s = %s after the reset sequence", control_name(index), control_text(index)));
    end
  end

  // lane_clk: known from the first known low, then no period below four
  // clk_fs cycles, counting the first rise from that low
  int  fs_cycle;
  int  last_rise;
  int  low_since;
  bit  lane_known;
  int  shortest;
  int  rises;
  bit  last_lane;

  always @(posedge clk_fs) begin
    fs_cycle++;
    #1ps;
    if (release_time > 0) begin
      if ($isunknown(lane_clk)) begin
        if (lane_known)
          fail("lane_clk unknown again after it was known");
      end else if (!lane_known) begin
        if (lane_clk === 1'b0) begin
          lane_known = 1'b1;
          low_since  = fs_cycle;
          last_rise  = -1;
        end
      end else if (lane_clk === 1'b1 && !last_lane) begin
        if (last_rise < 0) begin
          if (fs_cycle - low_since < MIN_PERIOD)
            fail($sformatf("first lane_clk rise %0d clk_fs cycles after it became known low",
                           fs_cycle - low_since));
        end else begin
          if (fs_cycle - last_rise < MIN_PERIOD)
            fail($sformatf("lane_clk period of %0d clk_fs cycles", fs_cycle - last_rise));
          if (shortest == 0 || fs_cycle - last_rise < shortest)
            shortest = fs_cycle - last_rise;
        end
        last_rise = fs_cycle;
        rises++;
      end
      last_lane = (lane_clk === 1'b1);
    end
  end

  // -------------------------------------------------------------------------
  // Band divided-clock resets, reported only
  // -------------------------------------------------------------------------

  // The first two band clk_q edges after the wrap must see rst_q_n low.
  // These figures are printed as a note and do not decide the result.
  logic [3:0] band_clk_q;
  logic [3:0] band_reset_q;
  logic [3:0] band_threshold_unknown;

  assign band_clk_q   = {dut.u_band_e6.clk_q, dut.u_band_l5.clk_q, dut.u_band_l2.clk_q, dut.u_band_l1.clk_q};
  assign band_reset_q = {dut.u_band_e6.rst_q_n, dut.u_band_l5.rst_q_n,
                         dut.u_band_l2.rst_q_n, dut.u_band_l1.rst_q_n};
  assign band_threshold_unknown = {$isunknown(dut.u_band_e6.threshold), $isunknown(dut.u_band_l5.threshold),
                                   $isunknown(dut.u_band_l2.threshold), $isunknown(dut.u_band_l1.threshold)};

  int edges_after_wrap[4];
  int edges_low[4];
  int edges_unknown[4];

  for (genvar band = 0; band < 4; band++) begin : g_band
    always @(posedge band_clk_q[band]) begin
      if (release_time > 0 && !$isunknown(dut.u_top_clocks.count) && edges_after_wrap[band] < 2) begin
        if (edges_after_wrap[band] > 0 || dut.u_top_clocks.count == 4'd0) begin
          edges_after_wrap[band]++;
          if (band_reset_q[band] === 1'b0)
            edges_low[band]++;
          else if ($isunknown(band_reset_q[band]))
            edges_unknown[band]++;
        end
      end
    end
  end

  function automatic void report_divided_resets();
    string names[4] = '{"L1", "L2", "L5", "E6"};
    $display("RESET-X NOTE band  rst_q_n at the first two clk_q edges after the wrap  QTHR at the end");
    for (int band = 0; band < 4; band++)
      $display("RESET-X NOTE %s    low %0d, unknown %0d                                   %s",
               names[band], edges_low[band], edges_unknown[band],
               band_threshold_unknown[band] ? "unknown" : "known");
  endfunction

  // -------------------------------------------------------------------------
  // Register clock gates
  // -------------------------------------------------------------------------

  localparam int FS  = 0;
  localparam int CFG = 1;

  string domain_names[2] = '{"rst_fs_n", "rst_cfg_n"};
  string snapshot[];
  int    edges_quiet[];
  int    edges_before[];

  // The bound probes and the generated list must name the same gates
  function automatic void match_gates();
    bit listed[string];
    for (int index = 0; index < u_gated.GATES; index++) begin
      listed[u_gated.gate_path(index)] = 1'b1;
      gate_probe_pkg::domains[u_gated.gate_path(index)] = u_gated.gate_domain(index);
    end
    foreach (gate_probe_pkg::paths[index]) begin
      if (!listed.exists(gate_probe_pkg::paths[index]))
        fail($sformatf("gate %s is bound but not in the generated list", gate_probe_pkg::paths[index]));
      else
        listed.delete(gate_probe_pkg::paths[index]);
    end
    foreach (listed[path])
      fail($sformatf("gate %s is in the generated list but has no probe", path));
    $display("RESET-X gates: %0d bound as u_cg_*, %0d in the generated list, %0d registers",
             gate_probe_pkg::paths.size(), u_gated.GATES, u_gated.REGISTERS);
  endfunction

  function automatic void report_gated();
    string levels[$] = '{TOP_LEVEL, BAND_LEVEL};
    foreach (levels[level]) begin
      int gates, registers, with_reset;
      for (int index = 0; index < u_gated.REGISTERS; index++) begin
        if (u_gated.gate_level(u_gated.register_gate(index)) == levels[level]) begin
          registers++;
          with_reset += u_gated.register_reset(index);
        end
      end
      for (int index = 0; index < u_gated.GATES; index++)
        gates += (u_gated.gate_level(index) == levels[level]);
      $display("RESET-X gated %s  %3d gates  %3d registers  %3d with reset  %3d without",
               padded(levels[level]), gates, registers, with_reset, registers - with_reset);
    end
    for (int index = 0; index < u_gated.REGISTERS; index++)
      if (!u_gated.register_reset(index))
        $display("RESET-X no reset: %s (gate %s)", u_gated.register_path(index),
                 u_gated.gate_path(u_gated.register_gate(index)));
  endfunction

  function automatic int register_domain(int index);
    return u_gated.gate_domain(u_gated.register_gate(index));
  endfunction

  function automatic bit has_unknown(string bits);
    for (int index = 0; index < bits.len(); index++)
      if (bits[index] inside {"x", "X", "z", "Z"})
        return 1'b1;
    return 1'b0;
  endfunction

  // Every gated register with a reset on the given sides must be known
  function automatic int check_registers(bit fs_side, bit cfg_side, string when);
    int checked;
    for (int index = 0; index < u_gated.REGISTERS; index++) begin
      int domain = register_domain(index);
      if (u_gated.register_reset(index) && ((domain == FS && fs_side) || (domain == CFG && cfg_side))) begin
        checked++;
        if (has_unknown(u_gated.register_bits(index)))
          fail($sformatf("%s = %s %s", u_gated.register_path(index), u_gated.register_bits(index), when));
      end
    end
    return checked;
  endfunction

  function automatic void take_edges(ref int edges[]);
    edges = new[u_gated.GATES];
    for (int index = 0; index < u_gated.GATES; index++)
      edges[index] = gate_probe_pkg::edges[u_gated.gate_path(index)];
  endfunction

  function automatic void take_snapshot();
    snapshot = new[u_gated.REGISTERS];
    for (int index = 0; index < u_gated.REGISTERS; index++)
      snapshot[index] = u_gated.register_bits(index);
    take_edges(edges_before);
  endfunction

  // Through a reset of one side, a gated register of the other side whose
  // gate was quiet for QUIET clk_fs cycles before it must see no gated
  // clock edge and keep its value. A register whose gate was already
  // clocking may load, but a known value never turns unknown.
  function automatic void check_kept(int domain, string when);
    int kept, loading, unknown;
    for (int index = 0; index < u_gated.REGISTERS; index++) begin
      if (register_domain(index) == domain) begin
        int    gate  = u_gated.register_gate(index);
        bit    quiet = edges_before[gate] == edges_quiet[gate];
        int    edges = gate_probe_pkg::edges[u_gated.gate_path(gate)] - edges_before[gate];
        string after = u_gated.register_bits(index);
        if (has_unknown(after) && !has_unknown(snapshot[index]))
          fail($sformatf("%s went from %s to %s %s", u_gated.register_path(index), snapshot[index], after, when));
        else if (quiet && (edges > 0 || after != snapshot[index]))
          fail($sformatf("%s went from %s to %s with %0d edges of its quiet gate %s",
                         u_gated.register_path(index), snapshot[index], after, edges, when));
        else if (!quiet)
          loading++;
        else if (has_unknown(after))
          unknown++;
        else
          kept++;
      end
    end
    $display("RESET-X %s: other side's gated registers %0d kept, %0d unknown before and after, %0d loading all along",
             when, kept, unknown, loading);
  endfunction

  bit fs_registers_checked;
  bit cfg_registers_checked;

  // Known at the end of every reset sequence and every REGISTER_CHECK
  // clk_fs cycles while the side is out of reset
  always @(posedge clk_fs) begin
    if (fs_cycle % REGISTER_CHECK == 0 && (fs_registers_checked || cfg_registers_checked)) begin
      #1ps;
      void'(check_registers(fs_registers_checked, cfg_registers_checked, "while out of reset"));
    end
  end

  task automatic gate_checks(bit fs_side, bit cfg_side, string when);
    gate_probe_pkg::checking[FS]  = fs_side || gate_probe_pkg::checking[FS];
    gate_probe_pkg::checking[CFG] = cfg_side || gate_probe_pkg::checking[CFG];
    gate_probe_pkg::sweeps++;
    #1ps;
    $display("RESET-X %s: %0d gated registers with reset checked known", when,
             check_registers(fs_side, cfg_side, when));
    fs_registers_checked  = fs_registers_checked || fs_side;
    cfg_registers_checked = cfg_registers_checked || cfg_side;
  endtask

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_we    = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (cfg_ack !== 1'b1 || cfg_err !== 1'b0)
      fail($sformatf("write to 0x%03h: cfg_ack = %b, cfg_err = %b", addr, cfg_ack, cfg_err));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we  = 1'b0;
    repeat (4) @(negedge clk_cfg);
  endtask

  // -------------------------------------------------------------------------
  // Resets of one side
  // -------------------------------------------------------------------------

  task automatic reset_alone(int domain);
    string when = {domain_names[domain], " alone"};
    int    other = 1 - domain;

    take_edges(edges_quiet);
    repeat (QUIET) @(posedge clk_fs);
    take_snapshot();
    if (domain == FS) begin
      @(negedge clk_fs);
      gate_probe_pkg::checking[FS] = 1'b0;
      fs_registers_checked = 1'b0;
      rst_fs_n = 1'b0;
      repeat (FS_HOLD) @(posedge clk_fs);
      @(negedge clk_fs);
      rst_fs_n = 1'b1;
      repeat (FS_SEQUENCE) @(posedge clk_fs);
    end else begin
      @(negedge clk_cfg);
      gate_probe_pkg::checking[CFG] = 1'b0;
      cfg_registers_checked = 1'b0;
      rst_cfg_n = 1'b0;
      repeat (CFG_HOLD) @(posedge clk_cfg);
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      repeat (CFG_SEQUENCE) @(posedge clk_cfg);
    end
    @(negedge clk_fs);
    gate_checks(domain == FS, domain == CFG, {"after ", when});
    check_kept(other, {"through ", when});
    checking = 1'b1;
    repeat (SIDE_RUN) @(posedge clk_fs);
    checking = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int fs_release_cycle;

    // The start must really be unknown, or the run proves nothing
    #1ps;
    if (!$isunknown(dut.u_top_clocks.count) || !$isunknown(dut.u_band_l1.u_band_clocks.count) ||
        !$isunknown(dut.u_band_e6.u_band_clocks.count) || !$isunknown(dut.u_reg_port.state) ||
        !$isunknown(dut.u_coef_ram_l1.u_sram.mem[0]))
      fail("the design does not start unknown");

    repeat (FS_HOLD) @(posedge clk_fs);
    @(negedge clk_fs);
    rst_fs_n  = 1'b1;
    rst_cfg_n = 1'b1;
    release_time     = $realtime;
    fs_release_cycle = fs_cycle;

    fork
      repeat (FS_SEQUENCE) @(posedge clk_fs);
      repeat (CFG_SEQUENCE) @(posedge clk_cfg);
    join
    sequence_end = $realtime;
    checking     = 1'b1;
    $display("RESET-X release at %0.3f ns, checks from %0.3f ns (%0d clk_fs cycles after release)",
             release_time / 1ns, sequence_end / 1ns, fs_cycle - fs_release_cycle);
    gate_probe_pkg::mark = "RESET-X";
    match_gates();
    gate_checks(1'b1, 1'b1, "after both resets");

    repeat (FS_RUN) @(posedge clk_fs);
    checking = 1'b0;

    if (rises < 2)
      fail($sformatf("only %0d lane_clk rises after release", rises));

    $display("RESET-X output        known from (ns after release)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known_now[index])
        $display("RESET-X %s %0.3f", padded(control_name(index)), (known_since[index] - release_time) / 1ns);
      else
        $display("RESET-X %s unknown at the end", padded(control_name(index)));
    end
    report_divided_resets();
    $display("RESET-X lane_clk rises %0d, shortest period %0d clk_fs cycles", rises, shortest);

    // Each side reset alone, after writes that give gated registers of the
    // other side values other than their reset values
    report_gated();
    reg_write(ADDR_QWIN_L1, 32'h0000_0abc);
    reg_write(ADDR_STAGING, 32'h1234_5678);
    reset_alone(FS);
    reg_write(ADDR_QWIN_L1, 32'h0000_0def);
    reset_alone(CFG);
    if (dut.u_band_l1.u_band_regs.qwin !== 12'hdef)
      fail($sformatf("band L1 QWIN = 0x%h after rst_cfg_n alone, written 0xdef", dut.u_band_l1.u_band_regs.qwin));
    failures += gate_probe_pkg::failures;

    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d failures", failures);
      $error("reset_x_tb failed");
    end
    $finish;
  end

endmodule
