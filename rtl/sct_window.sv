// ============================================================================
// sct_window.sv: output flags and window address scan
// ============================================================================

module sct_window
  import sct_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            flag_write,
  input  logic [ADDR_BITS-1:0]            flag_addr,
  input  logic                            flag_value,
  input  logic                            compute_start,
  input  logic [COUNT_BITS-1:0]           active_count,
  input  logic                            window_take,
  output logic                            window_valid,
  output logic                            window_done,
  output logic [3:0]                      window_slots,
  output logic [SLOTS-1:0][ADDR_BITS-1:0] window_addr
);

  localparam int CHUNK_BITS      = 64;

  // ==========================================================================
  // Output flags
  // ==========================================================================

  // Flags arrive in address order, so a 16-bit staging register collects the
  // group being written and each group is loaded whole through its own clock
  // gate. This avoids a write decode and a hold mux on every flag bit.
  localparam int FLAG_GROUP_BITS = 16;
  localparam int FLAG_GROUPS     = MAX_VOXELS / FLAG_GROUP_BITS;

  logic [MAX_VOXELS-1:0]      flags;
  logic [FLAG_GROUP_BITS-1:0] stage_q;
  logic [FLAG_GROUP_BITS-1:0] merged;
  logic [ADDR_BITS-1:0]       last_flag_addr_q;

  always_comb begin
    merged = stage_q;
    merged[flag_addr[3:0]] = flag_value;
  end

  always_ff @(posedge clk)
    if (flag_write)
      stage_q <= merged;

  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_group
    logic                       gated_clk;
    logic [FLAG_GROUP_BITS-1:0] group_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (flag_write && flag_addr[8:4] == 5'(g)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      group_q <= merged;

    assign flags[FLAG_GROUP_BITS*g +: FLAG_GROUP_BITS] = group_q;
  end

  always_ff @(posedge clk)
    if (flag_write)
      last_flag_addr_q <= flag_addr;

  logic check_enable;

  sct_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (check_enable)
  );

  always_ff @(posedge clk)
    if (check_enable && flag_write)
      assert (flag_addr[3:0] == 4'd0 || flag_addr == last_flag_addr_q + 9'd1)
        else $error("sct_window: flag write to %0d does not follow %0d", flag_addr, last_flag_addr_q);

  // ==========================================================================
  // Chunk scan
  // ==========================================================================

  // A 64-bit chunk is loaded into remaining_q, masked to addresses below the
  // active count because flags of a larger earlier block stay. Each cycle
  // then takes its lowest set bit and clears it.
  logic                  scan_q;
  logic [2:0]            last_chunk_q;
  logic [5:0]            last_bit_q;
  logic [3:0]            chunk_q;
  logic                  loaded_q;
  logic [CHUNK_BITS-1:0] remaining_q;
  logic [3:0]            collected_q;
  logic                  spare_valid_q;
  logic [ADDR_BITS-1:0]  spare_addr_q;
  logic [COUNT_BITS-1:0] last_addr;

  assign last_addr = active_count - 10'd1;

  always_ff @(posedge clk)
    if (compute_start) begin
      last_chunk_q <= last_addr[8:6];
      last_bit_q   <= last_addr[5:0];
    end

  logic                  finished;
  logic                  room;
  logic                  step;
  logic [CHUNK_BITS-1:0] limit;
  logic [CHUNK_BITS-1:0] chunk_flags;

  assign finished    = chunk_q > {1'b0, last_chunk_q};
  assign room        = collected_q != 4'd8 || !spare_valid_q;
  assign step        = scan_q && !finished && room;
  assign chunk_flags = flags[{chunk_q[2:0], 6'd0} +: CHUNK_BITS];

  always_comb
    for (int b = 0; b < CHUNK_BITS; b++)
      limit[b] = chunk_q[2:0] != last_chunk_q || 6'(b) <= last_bit_q;

  // Lowest set bit by a six-level tree, lower half first
  logic [CHUNK_BITS-1:0] tree_found [7];
  logic [5:0]            tree_bit   [7][CHUNK_BITS];
  logic                  found;
  logic [5:0]            found_bit;
  logic [ADDR_BITS-1:0]  found_addr;
  logic                  emit;

  always_comb begin
    for (int level = 0; level < 7; level++) begin
      tree_found[level] = '0;
      for (int n = 0; n < CHUNK_BITS; n++)
        tree_bit[level][n] = '0;
    end
    tree_found[0] = remaining_q;
    for (int level = 0; level < 6; level++)
      for (int n = 0; n < CHUNK_BITS / 2; n++)
        if (n < (CHUNK_BITS >> (level + 1))) begin
          tree_found[level+1][n] = tree_found[level][2*n] || tree_found[level][2*n+1];
          tree_bit[level+1][n]   = tree_found[level][2*n] ? tree_bit[level][2*n] : tree_bit[level][2*n+1] | 6'(1 << level);
        end
  end

  assign found      = tree_found[6][0];
  assign found_bit  = tree_bit[6][0];
  assign found_addr = {chunk_q[2:0], found_bit};
  assign emit       = step && loaded_q && found;

  always_ff @(posedge clk)
    if (compute_start) begin
      chunk_q  <= '0;
      loaded_q <= 1'b0;
    end else if (step && !loaded_q) begin
      loaded_q <= 1'b1;
    end else if (step && !found) begin
      chunk_q  <= chunk_q + 4'd1;
      loaded_q <= 1'b0;
    end

  always_ff @(posedge clk)
    if (step && !loaded_q)
      remaining_q <= chunk_flags & limit;
    else if (emit)
      remaining_q[found_bit] <= 1'b0;

  // ==========================================================================
  // Window collection
  // ==========================================================================

  // Slot 0 of the next window is found before a full window is offered, so
  // that the next window's collection starts one slot ahead.
  always_ff @(posedge clk)
    if (!rst_n) begin
      scan_q        <= 1'b0;
      collected_q   <= '0;
      spare_valid_q <= 1'b0;
    end else if (compute_start) begin
      scan_q        <= 1'b1;
      collected_q   <= '0;
      spare_valid_q <= 1'b0;
    end else if (window_take) begin
      collected_q   <= {3'd0, spare_valid_q};
      spare_valid_q <= 1'b0;
    end else if (emit && collected_q == 4'd8) begin
      spare_valid_q <= 1'b1;
    end else if (emit) begin
      collected_q <= collected_q + 4'd1;
    end

  always_ff @(posedge clk)
    if (window_take)
      window_addr[0] <= spare_addr_q;
    else if (emit && collected_q != 4'd8)
      window_addr[collected_q[2:0]] <= found_addr;

  always_ff @(posedge clk)
    if (emit && collected_q == 4'd8)
      spare_addr_q <= found_addr;

  // ==========================================================================
  // Window outputs
  // ==========================================================================

  assign window_valid = scan_q && (spare_valid_q || (finished && collected_q != '0));
  assign window_slots = collected_q;
  assign window_done  = scan_q && finished && collected_q == '0;

endmodule
