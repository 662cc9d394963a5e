// ===========================================================================
// divider_phase_tb.sv : divider phase of the top and bands
// ===========================================================================

`timescale 1ns / 1ps

module divider_phase_tb;

  localparam realtime FS_PERIOD  = 0.888889ns;
  localparam realtime CFG_PERIOD = 10ns;

  // Reset sequence end after the pin release, as in the reset bench
  localparam int FS_SEQUENCE  = 2 + 64 + 32;
  localparam int CFG_SEQUENCE = 2 + 32;

  localparam int          SLIP_BAND    = 2;
  localparam logic [11:0] ADDR_CMD     = 12'h004;
  localparam logic [11:0] BAND_BASE    = 12'h100;
  localparam logic [5:0]  ADDR_STATUS  = 6'h09;
  localparam logic [5:0]  ADDR_DIVTEST = 6'h0A;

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
`else
  ddc_top dut (.*);
`endif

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

  always @(negedge clk_fs) begin
    adc_data0 <= 8'($urandom);
    adc_data1 <= 8'($urandom);
    adc_ovr   <= 1'b0;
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
  // Probes
  // -------------------------------------------------------------------------

  // Index 0 is the top, 1 to 4 the bands L1, L2, L5 and E6
  logic [4:0][3:0] counts;
  logic [3:0][1:0] phases;
  logic [3:0]      band_clk_h;
  logic [3:0]      band_clk_q;
  logic            top_clk_q;

  assign counts = {dut.u_band_e6.u_band_clocks.count, dut.u_band_l5.u_band_clocks.count,
                   dut.u_band_l2.u_band_clocks.count, dut.u_band_l1.u_band_clocks.count,
                   dut.u_top_clocks.count};
  assign phases = {dut.u_band_e6.phase, dut.u_band_l5.phase, dut.u_band_l2.phase, dut.u_band_l1.phase};
  assign band_clk_h = {dut.u_band_e6.clk_h, dut.u_band_l5.clk_h, dut.u_band_l2.clk_h, dut.u_band_l1.clk_h};
  assign band_clk_q = {dut.u_band_e6.clk_q, dut.u_band_l5.clk_q, dut.u_band_l2.clk_q, dut.u_band_l1.clk_q};
  assign top_clk_q  = dut.u_top_clocks.clk_q;

  string band_names[4] = '{"L1", "L2", "L5", "E6"};

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------

  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("DIVIDER FAIL %0t ps: %s", $realtime / 1ps, text);
  endfunction

  function automatic string hex_or_x(logic [3:0] value);
    return $isunknown(value) ? "x" : $sformatf("%0d", value);
  endfunction

  function automatic void table_row(string event_name);
    string line = event_name;
    while (line.len() < 18)
      line = {line, " "};
    for (int index = 0; index < 5; index++)
      line = {line, $sformatf("%4s", hex_or_x(counts[index]))};
    for (int band = 0; band < 4; band++)
      line = {line, $sformatf("%4s", $isunknown(phases[band]) ? "x" : $sformatf("%0d", phases[band]))};
    $display("DIVIDER %s  %0.3f ns", line, $realtime / 1ns);
  endfunction

  // -------------------------------------------------------------------------
  // clk_q rises only on a clk_h rise, in every band
  // -------------------------------------------------------------------------

  realtime h_rise[4];
  int      q_rises[4];

  for (genvar band = 0; band < 4; band++) begin : g_band
    always @(posedge band_clk_h[band]) h_rise[band] = $realtime;

    always @(posedge band_clk_q[band]) begin
      realtime q_rise = $realtime;
      #1ps;
      if (!$isunknown(counts[0])) begin
        q_rises[band]++;
        if (h_rise[band] != q_rise)
          fail($sformatf("band %s clk_q rose without a clk_h rise", band_names[band]));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Counters in step, top counter and clocks undisturbed
  // -------------------------------------------------------------------------

  bit         in_step;
  bit         slip_open;
  bit         slip_seen;
  int         fs_cycle;
  logic [3:0] top_last;
  int         top_rise_last;
  int         lane_rise_last;
  int         top_periods;
  int         lane_periods;
  bit         top_clk_last;
  bit         lane_clk_last;

  always @(negedge clk_fs) begin
    if (in_step) begin
      for (int band = 1; band < 5; band++) begin
        if (slip_open && band == SLIP_BAND + 1) begin
          if (counts[band] !== counts[0])
            slip_seen = 1'b1;
        end else if (counts[band] !== counts[0]) begin
          fail($sformatf("band %s count %s against top count %s", band_names[band - 1],
                         hex_or_x(counts[band]), hex_or_x(counts[0])));
        end
      end
    end
  end

  // Steps of one, and clk_q and lane_clk rises exactly four cycles apart,
  // each on a step to a multiple of 4
  always @(posedge clk_fs) begin
    fs_cycle++;
    #1ps;
    if (in_step) begin
      if (counts[0] !== 4'(top_last + 4'd1))
        fail($sformatf("top count stepped from %s to %s", hex_or_x(top_last), hex_or_x(counts[0])));
      if (top_clk_q === 1'b1 && !top_clk_last) begin
        if (counts[0][1:0] !== 2'd0)
          fail($sformatf("top clk_q rose at count %s", hex_or_x(counts[0])));
        if (top_rise_last > 0 && fs_cycle - top_rise_last != 4)
          fail($sformatf("top clk_q period of %0d clk_fs cycles", fs_cycle - top_rise_last));
        top_rise_last = fs_cycle;
        top_periods++;
      end
      if (lane_clk === 1'b1 && !lane_clk_last) begin
        if (lane_rise_last > 0 && fs_cycle - lane_rise_last != 4)
          fail($sformatf("lane_clk period of %0d clk_fs cycles", fs_cycle - lane_rise_last));
        lane_rise_last = fs_cycle;
        lane_periods++;
      end
      if ($isunknown({top_clk_q, lane_clk}))
        fail("top clk_q or lane_clk unknown");
    end
    top_last      = counts[0];
    top_clk_last  = (top_clk_q === 1'b1);
    lane_clk_last = (lane_clk === 1'b1);
  end

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  // Every access must pass the register clock gates on its path: a band
  // access the band bus gates, a read the read data gates, so no result
  // can come from a register that kept an old value.
  int gated_accesses;

  function automatic void check_gated_path(logic [11:0] addr, bit write, int edges_before[string]);
    string gates[$];
    if (addr[11:8] == 4'h1)
      gates.push_back($sformatf("dut.u_reg_bridge.g_bus[%0d].u_cg_bus_low", addr[7:6]));
    if (!write) begin
      gates.push_back("dut.u_reg_bridge.u_cg_read_data_low");
      gates.push_back("dut.u_reg_bridge.u_cg_read_data_high");
    end
    foreach (gates[index]) begin
      if (!gate_probe_pkg::edges.exists(gates[index]))
        fail($sformatf("no gate %s", gates[index]));
      else if (gate_probe_pkg::edges[gates[index]] == edges_before[gates[index]])
        fail($sformatf("%s passed no clock edge in the access to 0x%03h", gates[index], addr));
    end
    gated_accesses++;
  endfunction

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    int edges_before[string];
    @(negedge clk_cfg);
    edges_before = gate_probe_pkg::edges;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for address 0x%03h", addr));
    else if (cfg_err !== 1'b0)
      fail($sformatf("cfg_err = %b for address 0x%03h", cfg_err, addr));
    else
      check_gated_path(addr, write, edges_before);
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic check_slip(input string when, input bit slipped_band_set);
    logic [31:0] status;
    for (int band = 0; band < 4; band++) begin
      cfg_access(1'b0, BAND_BASE + 12'(band * 'h40) + 12'(ADDR_STATUS), 32'd0, status);
      if (status !== 32'(band == SLIP_BAND && slipped_band_set))
        fail($sformatf("band %s STATUS = 0x%h %s", band_names[band], status, when));
      $display("DIVIDER band %s STATUS.slip %s: %b", band_names[band], when, status[0]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    $display("DIVIDER event              top  L1  L2  L5  E6  p1  p2  p5  p6");

    repeat (200) @(posedge clk_fs);
    @(negedge clk_fs);
    table_row("before release");
    rst_fs_n  = 1'b1;
    rst_cfg_n = 1'b1;

    fork
      repeat (FS_SEQUENCE) @(posedge clk_fs);
      repeat (CFG_SEQUENCE) @(posedge clk_cfg);
    join
    @(negedge clk_fs);
    table_row("reset sequence end");
    if ($isunknown(counts))
      fail("a counter is unknown after the reset sequence");
    top_last = counts[0];
    in_step  = 1'b1;

    check_slip("after reset", 1'b0);

    // DIVTEST skip of one band
    @(negedge clk_fs);
    table_row("before DIVTEST");
    slip_open = 1'b1;
    reg_write(BAND_BASE + 12'(SLIP_BAND * 'h40) + 12'(ADDR_DIVTEST), 32'd1);
    repeat (32) @(negedge clk_fs);
    table_row("after DIVTEST");
    if (!slip_seen)
      fail($sformatf("band %s did not slip after DIVTEST", band_names[SLIP_BAND]));
    check_slip("before resync", 1'b0);

    // Resync, then the slipped band must be back in step
    @(negedge clk_fs);
    table_row("before resync");
    reg_write(ADDR_CMD, 32'd1);
    repeat (32) @(negedge clk_fs);
    slip_open = 1'b0;
    table_row("after resync");
    check_slip("after resync", 1'b1);

    repeat (64 * 16) @(negedge clk_fs);
    table_row("end");

    for (int band = 0; band < 4; band++)
      if (q_rises[band] < 100)
        fail($sformatf("band %s clk_q rose only %0d times", band_names[band], q_rises[band]));
    $display("DIVIDER clk_q rises checked per band: %0d %0d %0d %0d; top clk_q periods %0d, lane_clk periods %0d",
             q_rises[0], q_rises[1], q_rises[2], q_rises[3], top_periods, lane_periods);
    $display("DIVIDER accesses through their register clock gates: %0d; u_cg_* gates bound: %0d",
             gated_accesses, gate_probe_pkg::paths.size());
    if (gate_probe_pkg::paths.size() == 0)
      fail("no u_cg_* gate found");

    if (failures == 0) begin
      $display("DIVIDER PASS");
    end else begin
      $display("DIVIDER FAIL: %0d failures", failures);
      $error("divider_phase_tb failed");
    end
    $finish;
  end

endmodule
