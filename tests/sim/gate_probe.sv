// ===========================================================================
// gate_probe.sv : probe bound into every register clock gate
// ===========================================================================

`timescale 1ns / 1ps

package gate_probe_pkg;

  // Set by the bench, one entry per clock domain (0: clk_fs, 1: clk_cfg)
  string mark = "GATES";
  bit    checking[2];
  int    domains[string];
  int    sweeps;

  // Filled by the probes
  string paths[$];
  int    edges[string];
  int    failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("%s FAIL %0.3f ns: %s", mark, $realtime / 1ns, text);
  endfunction

endpackage

module gate_probe (
  input logic clk_in,
  input logic enable,
  input logic test_enable,
  input logic clk_out
);

  localparam string SUFFIX = ".u_gate_probe";
  localparam string PREFIX = "u_cg_";

  string path;
  string name;
  bit    tracked;

  // Path from the bench's design instance on, and the gate's own name
  initial begin
    automatic string full  = $sformatf("%m");
    automatic int    first = 0;
    automatic int    last  = full.len() - SUFFIX.len();
    while (first < full.len() && full[first] != ".")
      first++;
    path = full.substr(first + 1, last - 1);
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        name = path.substr(index + 1, path.len() - 1);
        break;
      end
    end
    tracked = name.len() > PREFIX.len() && name.substr(0, PREFIX.len() - 1) == PREFIX;
    if (tracked) begin
      gate_probe_pkg::paths.push_back(path);
      gate_probe_pkg::edges[path] = 0;
    end
  end

  always @(posedge clk_out)
    if (tracked)
      gate_probe_pkg::edges[path]++;

  // Checked a quarter clk_fs period after every edge of the gate clock and
  // at every sweep, so a stopped clock still gets looked at.
  task automatic check_known();
    int domain;
    if (!tracked || !gate_probe_pkg::domains.exists(path))
      return;
    domain = gate_probe_pkg::domains[path];
    if (!gate_probe_pkg::checking[domain])
      return;
    if ($isunknown(enable))
      gate_probe_pkg::fail($sformatf("%s enable = %b", path, enable));
    if ($isunknown(clk_out))
      gate_probe_pkg::fail($sformatf("%s clk_out = %b", path, clk_out));
  endtask

  always @(posedge clk_in or negedge clk_in) begin
    #0.222ns;
    check_known();
  end

  always @(gate_probe_pkg::sweeps)
    check_known();

endmodule

bind clock_gate gate_probe u_gate_probe (
  .clk_in      (clk_in),
  .enable      (enable),
  .test_enable (test_enable),
  .clk_out     (clk_out)
);
