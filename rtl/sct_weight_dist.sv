// ============================================================================
// sct_weight_dist.sv: weight port register and distribution pipeline
// ============================================================================

module sct_weight_dist
  import sct_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_port_n,
  input  logic                      rst_core_n,
  input  logic                      scan_en,

  input  logic                      wgt_valid,
  output logic                      wgt_ready,
  input  logic [WGT_BITS-1:0]       wgt_data,
  input  logic                      wgt_last,

  input  logic                      ready_next,
  output logic                      beat_valid,
  output logic                      beat_last,
  input  logic                      beat_bank,

  output logic [3:0]                row_valid,
  output logic [3:0]                row_bank,
  output logic [3:0][4*TILE_WGT_BITS-1:0] row_data
);

  // A beat accepted at edge t shifts into its tile's bank at t + DIST_STAGES
  // + 3 (stages, row register, tile input register, bank). A hit issued on
  // the next beat reaches the multiplier at t + 1 + TOP_STAGES + 2, and the
  // two must be equal for the bank swap to need no handshake.
  localparam int DIST_STAGES = TOP_STAGES;
  localparam int ROW_BITS    = 4 * TILE_WGT_BITS;

  if (DIST_STAGES + 3 != 1 + TOP_STAGES + 2) begin : g_delay_check
    $fatal(1, "sct_weight_dist: weight delay %0d differs from hit delay %0d", DIST_STAGES + 3, TOP_STAGES + 3);
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                valid_q;
  logic                open_q;
  logic [WGT_BITS-1:0] data_q;
  logic                port_clk;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      valid_q <= 1'b0;
      open_q  <= 1'b0;
    end else begin
      valid_q <= wgt_valid;
      open_q  <= wgt_ready;
    end

  always_ff @(posedge clk)
    if (!rst_port_n)
      wgt_ready <= 1'b0;
    else
      wgt_ready <= rst_core_n && ready_next;

  sct_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (wgt_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_q    <= wgt_data;
    beat_last <= wgt_last;
  end

  assign beat_valid = valid_q && open_q;

  // ==========================================================================
  // Distribution stages
  // ==========================================================================

  logic [DIST_STAGES-1:0] stage_valid_q;
  logic [DIST_STAGES-1:0] stage_bank_q;
  logic [WGT_BITS-1:0]    stage_data_q [DIST_STAGES];

  always_ff @(posedge clk)
    if (!rst_core_n)
      stage_valid_q <= '0;
    else
      stage_valid_q <= {stage_valid_q[DIST_STAGES-2:0], beat_valid};

  always_ff @(posedge clk)
    stage_bank_q <= {stage_bank_q[DIST_STAGES-2:0], beat_bank};

  for (genvar s = 0; s < DIST_STAGES; s++) begin : g_stage
    logic                stage_clk;
    logic                stage_load;
    logic [WGT_BITS-1:0] stage_in;
    logic [WGT_BITS-1:0] stage_q;

    if (s == 0) begin : g_first
      assign stage_load = beat_valid;
      assign stage_in   = data_q;
    end else begin : g_next
      assign stage_load = stage_valid_q[s-1];
      assign stage_in   = stage_data_q[s-1];
    end

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk)
      stage_q <= stage_in;

    assign stage_data_q[s] = stage_q;
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  // Row r carries tiles 4r to 4r+3, tile t in bits 32t+31:32t of the beat
  logic last_valid;
  logic last_bank;

  assign last_valid = stage_valid_q[DIST_STAGES-1];
  assign last_bank  = stage_bank_q[DIST_STAGES-1];

  always_ff @(posedge clk)
    if (!rst_core_n)
      row_valid <= '0;
    else
      row_valid <= {4{last_valid}};

  always_ff @(posedge clk)
    row_bank <= {4{last_bank}};

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic                row_clk;
    logic [ROW_BITS-1:0] row_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (last_valid),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk)
      row_q <= stage_data_q[DIST_STAGES-1][ROW_BITS*r +: ROW_BITS];

    assign row_data[r] = row_q;
  end

endmodule
