// ============================================================================
// sct_broadcast.sv: feature read, select and row registers
// ============================================================================

module sct_broadcast
  import sct_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      issue_valid,
  input  logic                      issue_start,
  input  logic [2:0]                issue_slot,
  input  logic                      issue_bank,
  input  logic [ADDR_BITS-1:0]      issue_voxel,
  input  logic [GROUP_BITS-1:0]     issue_group,

  input  logic                      write,
  input  logic [1:0]                write_ram,
  input  logic [7:0]                write_addr,

  output logic [3:0]                ram_enable,
  output logic                      ram_write,
  output logic [7:0]                ram_addr,
  input  logic [255:0]              ram_data [4],

  output logic [3:0]                row_valid,
  output logic [3:0]                row_start,
  output logic [3:0][2:0]           row_slot,
  output logic [3:0]                row_bank,
  output logic [3:0][FEAT_BITS-1:0] row_data
);

  // ==========================================================================
  // Cycle 0: SRAM address and enable
  // ==========================================================================

  // Loads and hit reads never overlap, as the block load and the compute
  // phase are apart.
  logic       valid_0_q;
  logic       start_0_q;
  logic [2:0] slot_0_q;
  logic       bank_0_q;
  logic [1:0] lane_0_q;
  logic [1:0] ram_0_q;
  logic [1:0] ram_select;

  assign ram_select = write ? write_ram : issue_voxel[8:7];

  always_ff @(posedge clk)
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
      valid_0_q  <= 1'b0;
      start_0_q  <= 1'b0;
    end else begin
      ram_enable <= (write || issue_valid) ? 4'(1 << ram_select) : 4'd0;
      ram_write  <= write;
      valid_0_q  <= issue_valid;
      start_0_q  <= issue_start;
    end

  always_ff @(posedge clk) begin
    ram_addr <= write ? write_addr : {issue_voxel[6:0], issue_group[2]};
    slot_0_q <= issue_slot;
    bank_0_q <= issue_bank;
    lane_0_q <= issue_group[1:0];
    ram_0_q  <= issue_voxel[8:7];
  end

  // ==========================================================================
  // Cycle 1: SRAM read
  // ==========================================================================

  logic       valid_1_q;
  logic       start_1_q;
  logic [2:0] slot_1_q;
  logic       bank_1_q;
  logic [1:0] lane_1_q;
  logic [1:0] ram_1_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      start_1_q <= 1'b0;
    end else begin
      valid_1_q <= valid_0_q;
      start_1_q <= start_0_q;
    end

  always_ff @(posedge clk) begin
    slot_1_q <= slot_0_q;
    bank_1_q <= bank_0_q;
    lane_1_q <= lane_0_q;
    ram_1_q  <= ram_0_q;
  end

  // ==========================================================================
  // Cycle 2: lane select, SRAM select, feat_q
  // ==========================================================================

  logic [FEAT_BITS-1:0] lane [4];
  logic [FEAT_BITS-1:0] feat_q;
  logic                 valid_2_q;
  logic                 start_2_q;
  logic [2:0]           slot_2_q;
  logic                 bank_2_q;
  logic                 feat_clk;

  for (genvar m = 0; m < 4; m++) begin : g_lane
    assign lane[m] = ram_data[m][FEAT_BITS*lane_1_q +: FEAT_BITS];
  end

  // The SRAM output is unknown after a cycle without a read, so feat_q
  // loads only behind a valid hit.
  sct_clock_gate u_feat_gate (
    .clk       (clk),
    .enable    (valid_1_q),
    .scan_en   (scan_en),
    .gated_clk (feat_clk)
  );

  always_ff @(posedge feat_clk)
    feat_q <= lane[ram_1_q];

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_2_q <= 1'b0;
      start_2_q <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
      start_2_q <= start_1_q;
    end

  always_ff @(posedge clk) begin
    slot_2_q <= slot_1_q;
    bank_2_q <= bank_1_q;
  end

  // ==========================================================================
  // Cycle 3: row registers
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n) begin
      row_valid <= '0;
      row_start <= '0;
    end else begin
      row_valid <= {4{valid_2_q}};
      row_start <= {4{start_2_q}};
    end

  always_ff @(posedge clk) begin
    row_slot <= {4{slot_2_q}};
    row_bank <= {4{bank_2_q}};
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic                 row_clk;
    logic [FEAT_BITS-1:0] row_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_2_q),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk)
      row_q <= feat_q;

    assign row_data[r] = row_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [TOP_STAGES-1:0] valid_shadow_q;

  always_ff @(posedge clk)
    if (!rst_n)
      valid_shadow_q <= '0;
    else
      valid_shadow_q <= {valid_shadow_q[TOP_STAGES-2:0], valid_0_q};

  logic check_enable;

  sct_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (check_enable)
  );

  always_ff @(posedge clk)
    if (check_enable) begin
      assert (row_valid == {4{valid_shadow_q[TOP_STAGES-1]}})
        else $error("sct_broadcast: row valid is not the address valid delayed by %0d", TOP_STAGES);
      assert (!(write && issue_valid))
        else $error("sct_broadcast: feature write and hit read in one cycle");
    end

endmodule
