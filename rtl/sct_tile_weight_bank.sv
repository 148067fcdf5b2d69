// ============================================================================
// sct_tile_weight_bank.sv: one shift-loaded weight bank
// ============================================================================

module sct_tile_weight_bank
  import sct_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          shift,
  input  logic [TILE_WGT_BITS-1:0]                      beat,
  output logic [CHANNELS_PER_STEP*TILE_WGT_BITS-1:0]    weights
);

  localparam int BANK_BITS = CHANNELS_PER_STEP * TILE_WGT_BITS;

  logic gated_clk;

  sct_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Beat j of a set ends at bits 32j+31:32j
  always_ff @(posedge gated_clk)
    weights <= {beat, weights[BANK_BITS-1:TILE_WGT_BITS]};

endmodule
