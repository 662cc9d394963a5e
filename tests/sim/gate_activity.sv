// ===========================================================================
// gate_activity.sv : enable activity of the register clock gates
// ===========================================================================

module gate_activity (
  input logic clk_in,
  input logic enable
);

  longint edges;
  longint enabled;

  initial begin
    edges   = 0;
    enabled = 0;
  end

  always @(posedge clk_in) begin
    edges++;
    if (enable === 1'b1) enabled++;
  end

  // The divider gates of the band share the wrapper and are left out
  function automatic bit register_gate(input string path);
    for (int index = 0; index + 5 <= path.len(); index++) begin
      if (path.substr(index, index + 4) == ".u_cg") return 1'b1;
    end
    return 1'b0;
  endfunction

  // A start line from each gate, so that a gate without its closing line
  // is seen
  initial begin
    string path;
    path = $sformatf("%m");
    if (register_gate(path)) $display("GATE_START %s", path);
  end

  final begin
    string path;
    path = $sformatf("%m");
    if (register_gate(path)) $display("GATE %s edges %0d enabled %0d", path, edges, enabled);
  end

endmodule

bind clock_gate gate_activity u_activity (
  .clk_in (clk_in),
  .enable (enable)
);
