// ============================================================================
// sct_coord_ram.sv: 256 x 32 coordinate SRAM wrapper
// ============================================================================

module sct_coord_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Read data is valid only in the cycle after an enabled read.
  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
