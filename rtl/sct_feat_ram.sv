// ============================================================================
// sct_feat_ram.sv: 256 x 256 feature SRAM wrapper
// ============================================================================

module sct_feat_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Read data is valid only in the cycle after an enabled read.
  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
