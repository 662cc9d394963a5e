// ===========================================================================
// coef_ram.sv : polyphase tap SRAM with shared port
// ===========================================================================

module coef_ram (
  input  logic         clk,
  input  logic         sequence_enable,
  input  logic [7:0]   sequence_row,
  input  logic         access_enable,
  input  logic         access_write,
  input  logic [7:0]   access_row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0] row;
  logic       chip_enable;
  logic       write_enable;

  assign row          = access_enable ? access_row : sequence_row;
  assign chip_enable  = access_enable || sequence_enable;
  assign write_enable = access_enable && access_write;

  fakeram_256x128 u_sram (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
