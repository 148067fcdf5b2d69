// ============================================================================
// sct_tile_accumulate.sv: slot accumulators, read-add-write
// ============================================================================

module sct_tile_accumulate
  import sct_pkg::*;
#(
  parameter int SUM_BITS
) (
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic [SLOTS-1:0]                              slot_load,
  input  logic [SLOTS-1:0]                              slot_write,
  input  logic [SLOTS-1:0]                              slot_read,
  input  logic signed [SUM_BITS-1:0]                    sum [TILE_OUTPUTS],
  output logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0]         acc [SLOTS]
);

  // ==========================================================================
  // Read and add
  // ==========================================================================

  // slot_read is zero on a start token, so the token's own hit adds to zero
  logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0] acc_read;
  logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0] acc_next;

  always_comb begin
    acc_read = '0;
    for (int s = 0; s < SLOTS; s++)
      acc_read = acc_read | (acc[s] & {TILE_OUTPUTS*ACC_BITS{slot_read[s]}});
  end

  for (genvar o = 0; o < TILE_OUTPUTS; o++) begin : g_add
    assign acc_next[o] = acc_read[o] + ACC_BITS'(sum[o]);
  end

  // ==========================================================================
  // Write, one clock gate per slot
  // ==========================================================================

  // A slot whose clock runs without slot_write is cleared by a start token
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                                  gated_clk;
    logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0] slot_acc;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      slot_acc <= acc_next & {TILE_OUTPUTS*ACC_BITS{slot_write[s]}};

    assign acc[s] = slot_acc;
  end

endmodule
