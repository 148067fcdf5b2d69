// ============================================================================
// sct_tile_drain.sv: drain buffer and drain read register
// ============================================================================

module sct_tile_drain
  import sct_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          copy,
  input  logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0]         acc [SLOTS],
  input  logic [$clog2(SLOTS)-1:0]                      drain_slot,
  output logic [DRAIN_BITS-1:0]                         drain_data
);

  logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0] drain_buf [SLOTS];

  // ==========================================================================
  // Copy on start token
  // ==========================================================================

  // One gate per slot keeps each gated subtree the size of an accumulator slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                                  gated_clk;
    logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0] slot_copy;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      slot_copy <= acc[s];

    assign drain_buf[s] = slot_copy;
  end

  // ==========================================================================
  // Drain read
  // ==========================================================================

  always_ff @(posedge clk)
    drain_data <= drain_buf[drain_slot];

endmodule
