// ============================================================================
// sct_reset.sv: two-stage reset for port and core logic
// ============================================================================

module sct_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port_n,
  output logic rst_core_n
);

  // The handshake registers take the first stage and the logic behind them
  // the second, so a port is closed one edge before its logic enters reset.
  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    rst_core_n <= rst_port_n;
  end

endmodule
