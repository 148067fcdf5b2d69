// ============================================================================
// sct_tile_dot.sv: one output channel, multipliers and sum tree
// ============================================================================

module sct_tile_dot
  import sct_pkg::*;
#(
  parameter int SUM_BITS
) (
  input  logic                                clk,
  input  logic [CHANNELS_PER_STEP-1:0][3:0]   digit_one,
  input  logic [CHANNELS_PER_STEP-1:0][3:0]   digit_two,
  input  logic [CHANNELS_PER_STEP-1:0][3:0]   digit_neg,
  input  logic [CHANNELS_PER_STEP-1:0][7:0]   weight,
  output logic signed [SUM_BITS-1:0]          sum
);

  localparam int C            = CHANNELS_PER_STEP;
  localparam int ROW_BITS     = 9;
  localparam int HALF_BITS    = 12;
  localparam int PAIR_BITS    = 17;
  localparam int QUAD_BITS    = 18;
  localparam int PAIRS        = (C + 1) / 2;
  localparam int QUADS        = (PAIRS + 1) / 2;

  // ==========================================================================
  // Stage 2: Booth rows and half products
  // ==========================================================================

  // A half product is weight x (d0 + 4 d1) for two Booth digits. Each row is
  // the selected multiple with ones' complement, and the digit's negate bit
  // is added as the +1 in the same sum.
  function automatic logic signed [HALF_BITS-1:0] half_product(
    input logic [7:0] multiplicand,
    input logic [1:0] one,
    input logic [1:0] two,
    input logic [1:0] neg
  );
    logic signed [ROW_BITS-1:0]  row_low;
    logic signed [ROW_BITS-1:0]  row_high;
    logic signed [HALF_BITS-1:0] correction;
    row_low    = (({ROW_BITS{one[0]}} & {multiplicand[7], multiplicand}) | ({ROW_BITS{two[0]}} & {multiplicand, 1'b0})) ^ {ROW_BITS{neg[0]}};
    row_high   = (({ROW_BITS{one[1]}} & {multiplicand[7], multiplicand}) | ({ROW_BITS{two[1]}} & {multiplicand, 1'b0})) ^ {ROW_BITS{neg[1]}};
    correction = signed'({9'd0, neg[1], 1'b0, neg[0]});
    half_product = HALF_BITS'(row_low) + (HALF_BITS'(row_high) <<< 2) + correction;
  endfunction

  logic signed [HALF_BITS-1:0] half_low_q  [C];
  logic signed [HALF_BITS-1:0] half_high_q [C];

  for (genvar j = 0; j < C; j++) begin : g_product
    always_ff @(posedge clk) begin
      half_low_q[j]  <= half_product(weight[j], digit_one[j][1:0], digit_two[j][1:0], digit_neg[j][1:0]);
      half_high_q[j] <= half_product(weight[j], digit_one[j][3:2], digit_two[j][3:2], digit_neg[j][3:2]);
    end
  end

  // ==========================================================================
  // Stage 3: products and pair sums
  // ==========================================================================

  logic signed [PAIR_BITS-1:0] pair_d [PAIRS];
  logic signed [PAIR_BITS-1:0] pair_q [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < C) begin : g_two
      assign pair_d[p] = PAIR_BITS'(half_low_q[2*p]) + (PAIR_BITS'(half_high_q[2*p]) <<< 4) + PAIR_BITS'(half_low_q[2*p+1]) + (PAIR_BITS'(half_high_q[2*p+1]) <<< 4);
    end else begin : g_one
      assign pair_d[p] = PAIR_BITS'(half_low_q[2*p]) + (PAIR_BITS'(half_high_q[2*p]) <<< 4);
    end

    always_ff @(posedge clk)
      pair_q[p] <= pair_d[p];
  end

  // ==========================================================================
  // Stage 4: quad sums
  // ==========================================================================

  logic signed [QUAD_BITS-1:0] quad_d [QUADS];
  logic signed [QUAD_BITS-1:0] quad_q [QUADS];

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    if (2 * q + 1 < PAIRS) begin : g_two
      assign quad_d[q] = QUAD_BITS'(pair_q[2*q]) + QUAD_BITS'(pair_q[2*q+1]);
    end else begin : g_one
      assign quad_d[q] = QUAD_BITS'(pair_q[2*q]);
    end

    always_ff @(posedge clk)
      quad_q[q] <= quad_d[q];
  end

  // ==========================================================================
  // Stage 5: channel sum
  // ==========================================================================

  logic signed [SUM_BITS-1:0] sum_d;

  if (QUADS == 2) begin : g_sum_two
    assign sum_d = SUM_BITS'(quad_q[0]) + SUM_BITS'(quad_q[1]);
  end else begin : g_sum_one
    assign sum_d = SUM_BITS'(quad_q[0]);
  end

  always_ff @(posedge clk)
    sum <= sum_d;

endmodule
