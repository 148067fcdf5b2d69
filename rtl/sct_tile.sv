// ============================================================================
// sct_tile.sv: convolution tile, multiply and accumulate
// ============================================================================

module sct_tile
  import sct_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      feat_valid,
  input  logic [2:0]                feat_slot,
  input  logic                      feat_bank,
  input  logic                      feat_start,
  input  logic [FEAT_BITS-1:0]      feat_data,
  input  logic                      wgt_valid,
  input  logic                      wgt_bank,
  input  logic [TILE_WGT_BITS-1:0]  wgt_data,
  input  logic [2:0]                drain_slot,
  output logic [DRAIN_BITS-1:0]     drain_data,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out
);

  localparam int C            = CHANNELS_PER_STEP;
  localparam int BANK_BITS    = C * TILE_WGT_BITS;
  localparam int PRODUCT_BITS = 16;
  localparam int SUM_BITS     = PRODUCT_BITS + $clog2(C);

  // ==========================================================================
  // Static checks
  // ==========================================================================

  if (HIT_LATENCY > HIT_LATENCY_MAX) begin : g_latency_limit
    $fatal(1, "sct_tile: HIT_LATENCY %0d exceeds HIT_LATENCY_MAX %0d", HIT_LATENCY, HIT_LATENCY_MAX);
  end

  if (C < 4 || C > 8) begin : g_channel_range
    $fatal(1, "sct_tile: CHANNELS_PER_STEP %0d is outside 4 to 8", C);
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Stage 1: input registers
  // ==========================================================================

  // scan_en is the one input used unregistered. It drives the clock gates'
  // test enable, and a registered copy would itself shift with the chains.
  logic                      rst_n_q;
  logic                      feat_valid_q;
  logic [2:0]                feat_slot_q;
  logic                      feat_bank_q;
  logic                      feat_start_q;
  logic [FEAT_BITS-1:0]      feat_data_q;
  logic                      wgt_valid_q;
  logic                      wgt_bank_q;
  logic [TILE_WGT_BITS-1:0]  wgt_data_q;
  logic [2:0]                drain_slot_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  always_ff @(posedge clk)
    if (!rst_n_q) begin
      feat_valid_q <= 1'b0;
      feat_start_q <= 1'b0;
      wgt_valid_q  <= 1'b0;
    end else begin
      feat_valid_q <= feat_valid;
      feat_start_q <= feat_start;
      wgt_valid_q  <= wgt_valid;
    end

  always_ff @(posedge clk) begin
    feat_slot_q  <= feat_slot;
    feat_bank_q  <= feat_bank;
    feat_data_q  <= feat_data;
    wgt_bank_q   <= wgt_bank;
    wgt_data_q   <= wgt_data;
    drain_slot_q <= drain_slot;
  end

  // ==========================================================================
  // Weight banks
  // ==========================================================================

  logic [BANK_BITS-1:0] bank [2];
  logic [BANK_BITS-1:0] bank_read;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sct_tile_weight_bank u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .shift   (wgt_valid_q && wgt_bank_q == 1'(b)),
      .beat    (wgt_data_q),
      .weights (bank[b])
    );
  end

  assign bank_read = feat_bank_q ? bank[1] : bank[0];

  // ==========================================================================
  // Stages 2 to 5: multipliers and sum trees
  // ==========================================================================

  logic [C-1:0][3:0]          digit_one;
  logic [C-1:0][3:0]          digit_two;
  logic [C-1:0][3:0]          digit_neg;
  logic signed [SUM_BITS-1:0] sum [TILE_OUTPUTS];

  for (genvar j = 0; j < C; j++) begin : g_booth
    sct_tile_booth u_booth (
      .feature   (feat_data_q[8*j+7:8*j]),
      .digit_one (digit_one[j]),
      .digit_two (digit_two[j]),
      .digit_neg (digit_neg[j])
    );
  end

  // Byte o of weight beat j connects input channel j to output channel o
  for (genvar o = 0; o < TILE_OUTPUTS; o++) begin : g_dot
    logic [C-1:0][7:0] weight;

    for (genvar j = 0; j < C; j++) begin : g_weight
      assign weight[j] = bank_read[TILE_WGT_BITS*j+8*o+7:TILE_WGT_BITS*j+8*o];
    end

    sct_tile_dot #(
      .SUM_BITS (SUM_BITS)
    ) u_dot (
      .clk       (clk),
      .digit_one (digit_one),
      .digit_two (digit_two),
      .digit_neg (digit_neg),
      .weight    (weight),
      .sum       (sum[o])
    );
  end

  // ==========================================================================
  // Hit control pipeline
  // ==========================================================================

  logic             valid_2_q;
  logic             valid_3_q;
  logic             valid_4_q;
  logic             start_2_q;
  logic             start_3_q;
  logic             start_4_q;
  logic             start_5_q;
  logic [2:0]       slot_2_q;
  logic [2:0]       slot_3_q;
  logic [2:0]       slot_4_q;
  logic [SLOTS-1:0] slot_load_q;
  logic [SLOTS-1:0] slot_write_q;
  logic [SLOTS-1:0] slot_read_q;

  always_ff @(posedge clk)
    if (!rst_n_q) begin
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
      start_2_q <= 1'b0;
      start_3_q <= 1'b0;
      start_4_q <= 1'b0;
      start_5_q <= 1'b0;
    end else begin
      valid_2_q <= feat_valid_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
      start_2_q <= feat_start_q;
      start_3_q <= start_2_q;
      start_4_q <= start_3_q;
      start_5_q <= start_4_q;
    end

  always_ff @(posedge clk) begin
    slot_2_q <= feat_slot_q;
    slot_3_q <= slot_2_q;
    slot_4_q <= slot_3_q;
  end

  // Slot decoded one stage early to keep the accumulate stage short
  always_ff @(posedge clk)
    if (!rst_n_q) begin
      slot_load_q  <= '0;
      slot_write_q <= '0;
      slot_read_q  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_load_q[s]  <= start_4_q || (valid_4_q && slot_4_q == 3'(s));
        slot_write_q[s] <= valid_4_q && slot_4_q == 3'(s);
        slot_read_q[s]  <= valid_4_q && !start_4_q && slot_4_q == 3'(s);
      end
    end

  // ==========================================================================
  // Stage 6: accumulate, drain buffer and drain read
  // ==========================================================================

  logic [TILE_OUTPUTS-1:0][ACC_BITS-1:0] acc [SLOTS];

  sct_tile_accumulate #(
    .SUM_BITS (SUM_BITS)
  ) u_accumulate (
    .clk        (clk),
    .scan_en    (scan_en),
    .slot_load  (slot_load_q),
    .slot_write (slot_write_q),
    .slot_read  (slot_read_q),
    .sum        (sum),
    .acc        (acc)
  );

  sct_tile_drain u_drain (
    .clk        (clk),
    .scan_en    (scan_en),
    .copy       (start_5_q),
    .acc        (acc),
    .drain_slot (drain_slot_q),
    .drain_data (drain_data)
  );

  // ==========================================================================
  // Latency assertion
  // ==========================================================================

  // A hit taken into the input register at edge X must write its accumulator
  // at edge X + TILE_STAGES - 1, which is when slot_write_q is in use. The
  // shadow line has no reset so that synthesis cannot merge it with the
  // valid pipeline, and the reset itself is long enough to flush it.
  logic [TILE_STAGES-3:0] valid_shadow_q;

  always_ff @(posedge clk)
    valid_shadow_q <= {valid_shadow_q[TILE_STAGES-4:0], feat_valid_q};

  logic check_enable;

  sct_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n_q),
    .enable (check_enable)
  );

  always @(posedge clk)
    if (check_enable)
      assert ((|slot_write_q) == valid_shadow_q[TILE_STAGES-3])
        else $error("sct_tile: accumulator write is not %0d edges after the input register", TILE_STAGES - 1);

endmodule
