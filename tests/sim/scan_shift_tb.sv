// ===========================================================================
// scan_shift_tb.sv : scan shift through the chains of a netlist
// ===========================================================================

`timescale 1ns / 1ps

// ---------------------------------------------------------------------------
// Chain checker
// ---------------------------------------------------------------------------

module scan_checker #(
  parameter int CHAINS = 2,
  parameter int EXTRA  = 512
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths[CHAINS];
  bit inverted[CHAINS];
  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("SCAN FAIL %0t ps: %s", $realtime / 1ps, text);
  endfunction

  // -------------------------------------------------------------------------
  // Chain report
  // -------------------------------------------------------------------------

  int longest;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        fail($sformatf("no length for chain %0d", chain));
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        fail($sformatf("no polarity for chain %0d", chain));
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  localparam int MAX_BITS = 8192;

  bit   sent[CHAINS][MAX_BITS];
  logic seen[CHAINS][MAX_BITS];
  int   pattern_bits;
  int   edges;

  logic [31:0] lfsr = 32'h1D2C_3B4A;

  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  task automatic shift();
    scan_in      = '0;
    pattern_bits = longest + EXTRA;
    edges        = pattern_bits + longest;
    if (edges > MAX_BITS)
      fail($sformatf("%0d shift cycles exceed the bench's %0d", edges, MAX_BITS));

    // Bits change on the falling edge and are sampled before the next one
    for (int edge_index = 0; edge_index < edges && edge_index < MAX_BITS; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = (edge_index < pattern_bits) ? next_bit() : 1'b0;
        scan_in[chain]          = sent[chain][edge_index];
      end
      @(posedge clk);
      #(1ns);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edge_index] = scan_out[chain];
    end
  endtask

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  // After edge j a chain of length L shows the bit taken at edge j - L + 1
  function automatic int mismatches(int chain, int length, bit invert, output int first);
    int count = 0;
    first = -1;
    for (int edge_index = length - 1; edge_index < edges; edge_index++) begin
      if (seen[chain][edge_index] !== (sent[chain][edge_index - length + 1] ^ invert)) begin
        if (first < 0)
          first = edge_index;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string polarity_text(bit invert);
    return invert ? "inverted " : "true     ";
  endfunction

  task automatic compare();
    $display("SCAN chain  report length  polarity   found length  polarity   bits compared");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int errors;
      int found_length = -1;
      bit found_inverted;

      for (int length = 1; length <= longest + EXTRA / 2 && found_length < 0; length++) begin
        for (int invert = 0; invert < 2 && found_length < 0; invert++) begin
          if (mismatches(chain, length, invert, first) == 0) begin
            found_length   = length;
            found_inverted = invert;
          end
        end
      end

      errors = mismatches(chain, lengths[chain], inverted[chain], first);
      $display("SCAN %5d  %13d  %s  %12s  %s  %13d", chain, lengths[chain],
               polarity_text(inverted[chain]),
               found_length < 0 ? "none" : $sformatf("%0d", found_length),
               found_length < 0 ? "-        " : polarity_text(found_inverted),
               edges - lengths[chain] + 1);
      if (errors != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong, the first after shift edge %0d (scan_out %b)",
                       chain, errors, edges - lengths[chain] + 1, first, seen[chain][first]));
    end
  endtask

  initial begin
    #1ps;
    if (failures == 0) begin
      shift();
      compare();
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
      $error("scan_shift_tb failed");
    end
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Band netlist, chains 0 and 1
// ---------------------------------------------------------------------------

module scan_shift_tb;

  logic         clk_fs;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [31:0]  bus_rdata;
  logic [3:0]   out_iq;
  logic         out_valid;

  // Shift mode: test_mode and scan_en high, clk_fs at 10 ns
  initial begin
    clk_fs = 1'b0;
    forever #5ns clk_fs = ~clk_fs;
  end

`ifdef DDC16
  ddc16_band dut (
`else
  ddc_band dut (
`endif
    .clk_fs    (clk_fs),
    .rst_n     (1'b1),
    .sync      (1'b0),
    .strobe    (1'b0),
    .run       (1'b0),
    .smp_data0 (8'd0),
    .smp_data1 (8'd0),
    .smp_ovr   (1'b0),
    .bus_we    (1'b0),
    .bus_re    (1'b0),
    .bus_addr  (6'd0),
    .bus_wdata (32'd0),
    .bus_rdata (bus_rdata),
    .coef_data ('0),
    .out_iq    (out_iq),
    .out_valid (out_valid),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_checker #(.CHAINS(2)) u_checker (
    .clk      (clk_fs),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ---------------------------------------------------------------------------
// Top netlist, chains 0 to 7 through the bands, 8 and 9 of the top
// ---------------------------------------------------------------------------

module scan_shift_top_tb;

  logic        clk_fs;
  logic        clk_cfg;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic [5:0]  att_word;
  logic        clk_att;
  logic        lane_clk;
  logic [15:0] lane_iq;
  logic [3:0]  lane_valid;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;

  initial begin
    clk_fs = 1'b0;
    forever #5ns clk_fs = ~clk_fs;
  end

  // In shift the clk_cfg registers run on clk_fs through their clock mux
  assign clk_cfg = 1'b0;

`ifdef DDC16
  ddc16_top dut (
`else
  ddc_top dut (
`endif
    .clk_fs      (clk_fs),
    .rst_fs_n    (1'b1),
    .adc_data0   (8'd0),
    .adc_data1   (8'd0),
    .adc_ovr     (1'b0),
    .att_word    (att_word),
    .clk_att     (clk_att),
    .lane_clk    (lane_clk),
    .lane0_iq    (lane_iq[3:0]),
    .lane1_iq    (lane_iq[7:4]),
    .lane2_iq    (lane_iq[11:8]),
    .lane3_iq    (lane_iq[15:12]),
    .lane0_valid (lane_valid[0]),
    .lane1_valid (lane_valid[1]),
    .lane2_valid (lane_valid[2]),
    .lane3_valid (lane_valid[3]),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_checker #(.CHAINS(10)) u_checker (
    .clk      (clk_fs),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
