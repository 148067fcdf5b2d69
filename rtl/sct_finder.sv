// ============================================================================
// sct_finder.sv: neighbour finder, window fetch and hit lists
// ============================================================================

module sct_finder
  import sct_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flag_write,
  input  logic [ADDR_BITS-1:0]       flag_addr,
  input  logic                       flag_value,
  input  logic                       compute_start,
  input  logic [COUNT_BITS-1:0]      active_count,
  input  logic [OFFSETS-1:0]         active_mask,
  output logic                       coord_a0_enable,
  output logic [7:0]                 coord_a0_addr,
  input  logic [COORD_BITS-1:0]      coord_a0_data,
  output logic                       coord_a1_enable,
  output logic [7:0]                 coord_a1_addr,
  input  logic [COORD_BITS-1:0]      coord_a1_data,
  output logic                       coord_b0_enable,
  output logic [7:0]                 coord_b0_addr,
  input  logic [COORD_BITS-1:0]      coord_b0_data,
  output logic                       coord_b1_enable,
  output logic [7:0]                 coord_b1_addr,
  input  logic [COORD_BITS-1:0]      coord_b1_data,
  output logic                       list_valid,
  input  logic                       list_pop,
  output logic                       list_end,
  output logic                       list_window_first,
  output logic                       list_window_last,
  output logic [3:0]                 list_slots,
  output logic [4:0]                 list_offset,
  output logic [SLOTS-1:0]           list_hit_valid,
  output logic [SLOTS*ADDR_BITS-1:0] list_hit_addr,
  output logic                       finder_busy
);

  localparam int LIST_BITS  = 4 + 5 + SLOTS + SLOTS * ADDR_BITS;
  localparam int LIST_DEPTH = 2;

  // ==========================================================================
  // Block configuration
  // ==========================================================================

  logic [COUNT_BITS-1:0] count_q;
  logic [OFFSETS-1:0]    mask_q;
  logic [4:0]            first_offset_q;
  logic [4:0]            last_offset_q;

  always_ff @(posedge clk)
    if (compute_start) begin
      count_q <= active_count;
      mask_q  <= active_mask;
    end

  logic [4:0] first_offset;
  logic [4:0] last_offset;

  always_comb begin
    first_offset = '0;
    last_offset  = '0;
    for (int k = 0; k < OFFSETS; k++)
      if (mask_q[k])
        last_offset = 5'(k);
    for (int k = OFFSETS - 1; k >= 0; k--)
      if (mask_q[k])
        first_offset = 5'(k);
  end

  always_ff @(posedge clk) begin
    first_offset_q <= first_offset;
    last_offset_q  <= last_offset;
  end

  // ==========================================================================
  // Window unit
  // ==========================================================================

  logic                            window_take;
  logic                            window_valid;
  logic                            window_done;
  logic [3:0]                      window_slots;
  logic [SLOTS-1:0][ADDR_BITS-1:0] window_addr;

  sct_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flag_write    (flag_write),
    .flag_addr     (flag_addr),
    .flag_value    (flag_value),
    .compute_start (compute_start),
    .active_count  (active_count),
    .window_take   (window_take),
    .window_valid  (window_valid),
    .window_done   (window_done),
    .window_slots  (window_slots),
    .window_addr   (window_addr)
  );

  // ==========================================================================
  // Block control
  // ==========================================================================

  // Each window is offered to both engines, and the window unit moves on to
  // the next once both have read its coordinates. An engine that has ended
  // its lists of a window starts the next while the other still searches.
  // The offer waits three cycles after the block starts, until the engines'
  // first offsets are known.
  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    FINISH
  } state_t;

  state_t     state_q;
  logic [1:0] start_count_q;
  logic       fetched_a_q;
  logic       fetched_b_q;
  logic       fetched_a;
  logic       fetched_b;
  logic       offer_a;
  logic       offer_b;
  logic       busy_a;
  logic       busy_b;
  logic       empty_a;
  logic       empty_b;
  logic       load_end;

  assign offer_a     = state_q == RUN && window_valid && !fetched_a_q;
  assign offer_b     = state_q == RUN && window_valid && !fetched_b_q;
  assign window_take = state_q == RUN && window_valid && fetched_a_q && fetched_b_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state_q       <= IDLE;
      start_count_q <= '0;
    end else if (compute_start) begin
      state_q       <= START;
      start_count_q <= '0;
    end else begin
      case (state_q)
        START: begin
          start_count_q <= start_count_q + 2'd1;
          if (start_count_q == 2'd2)
            state_q <= RUN;
        end
        RUN:
          if (window_done && !busy_a && !busy_b)
            state_q <= FINISH;
        FINISH:
          if (load_end)
            state_q <= IDLE;
        default:
          state_q <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (!rst_n || compute_start || window_take) begin
      fetched_a_q <= 1'b0;
      fetched_b_q <= 1'b0;
    end else begin
      if (fetched_a)
        fetched_a_q <= 1'b1;
      if (fetched_b)
        fetched_b_q <= 1'b1;
    end

  // ==========================================================================
  // Search engines
  // ==========================================================================

  logic                            ram_even_enable_a;
  logic [7:0]                      ram_even_addr_a;
  logic                            ram_odd_enable_a;
  logic [7:0]                      ram_odd_addr_a;
  logic                            ram_even_enable_b;
  logic [7:0]                      ram_even_addr_b;
  logic                            ram_odd_enable_b;
  logic [7:0]                      ram_odd_addr_b;
  logic                            full_a;
  logic                            full_b;
  logic                            push_a;
  logic                            push_b;
  logic [3:0]                      slots_a;
  logic [3:0]                      slots_b;
  logic [4:0]                      offset_a;
  logic [4:0]                      offset_b;
  logic [SLOTS-1:0]                hit_valid_a;
  logic [SLOTS-1:0]                hit_valid_b;
  logic [SLOTS-1:0][ADDR_BITS-1:0] hit_addr_a;
  logic [SLOTS-1:0][ADDR_BITS-1:0] hit_addr_b;

  sct_finder_engine #(
    .ENGINE   (0),
    .POINTERS (OFFSETS - OFFSETS / 2)
  ) u_engine_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_start     (compute_start),
    .window_offer    (offer_a),
    .window_slots    (window_slots),
    .window_addr     (window_addr),
    .window_fetched  (fetched_a),
    .offset_mask     (mask_q),
    .active_count    (count_q),
    .ram_even_enable (ram_even_enable_a),
    .ram_even_addr   (ram_even_addr_a),
    .ram_odd_enable  (ram_odd_enable_a),
    .ram_odd_addr    (ram_odd_addr_a),
    .ram_even_data   (coord_a0_data),
    .ram_odd_data    (coord_a1_data),
    .list_space      (!full_a),
    .list_push       (push_a),
    .list_slots      (slots_a),
    .list_offset     (offset_a),
    .list_hit_valid  (hit_valid_a),
    .list_hit_addr   (hit_addr_a),
    .busy            (busy_a)
  );

  sct_finder_engine #(
    .ENGINE   (1),
    .POINTERS (OFFSETS / 2)
  ) u_engine_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_start     (compute_start),
    .window_offer    (offer_b),
    .window_slots    (window_slots),
    .window_addr     (window_addr),
    .window_fetched  (fetched_b),
    .offset_mask     (mask_q),
    .active_count    (count_q),
    .ram_even_enable (ram_even_enable_b),
    .ram_even_addr   (ram_even_addr_b),
    .ram_odd_enable  (ram_odd_enable_b),
    .ram_odd_addr    (ram_odd_addr_b),
    .ram_even_data   (coord_b0_data),
    .ram_odd_data    (coord_b1_data),
    .list_space      (!full_b),
    .list_push       (push_b),
    .list_slots      (slots_b),
    .list_offset     (offset_b),
    .list_hit_valid  (hit_valid_b),
    .list_hit_addr   (hit_addr_b),
    .busy            (busy_b)
  );

  // ==========================================================================
  // Coordinate SRAM ports
  // ==========================================================================

  assign coord_a0_enable = ram_even_enable_a;
  assign coord_a1_enable = ram_odd_enable_a;
  assign coord_b0_enable = ram_even_enable_b;
  assign coord_b1_enable = ram_odd_enable_b;
  assign coord_a0_addr   = ram_even_addr_a;
  assign coord_a1_addr   = ram_odd_addr_a;
  assign coord_b0_addr   = ram_even_addr_b;
  assign coord_b1_addr   = ram_odd_addr_b;

  // ==========================================================================
  // List queues
  // ==========================================================================

  logic                 turn_q;
  logic                 head_free;
  logic                 load_list;
  logic [LIST_BITS-1:0] head_a;
  logic [LIST_BITS-1:0] head_b;
  logic [LIST_BITS-1:0] source;

  sct_finder_fifo #(
    .WIDTH (LIST_BITS),
    .DEPTH (LIST_DEPTH)
  ) u_fifo_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (compute_start),
    .push      (push_a),
    .push_data ({slots_a, offset_a, hit_valid_a, hit_addr_a}),
    .pop       (load_list && !turn_q),
    .head      (head_a),
    .empty     (empty_a),
    .full      (full_a)
  );

  sct_finder_fifo #(
    .WIDTH (LIST_BITS),
    .DEPTH (LIST_DEPTH)
  ) u_fifo_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (compute_start),
    .push      (push_b),
    .push_data ({slots_b, offset_b, hit_valid_b, hit_addr_b}),
    .pop       (load_list && turn_q),
    .head      (head_b),
    .empty     (empty_b),
    .full      (full_b)
  );

  // ==========================================================================
  // List head register
  // ==========================================================================

  logic [4:0] source_offset;
  logic       head_gated_clk;

  assign head_free     = !list_valid || list_pop;
  assign source        = turn_q ? head_b : head_a;
  assign source_offset = source[LIST_BITS-5:LIST_BITS-9];
  assign load_list     = head_free && (turn_q ? !empty_b : !empty_a);
  assign load_end      = head_free && state_q == FINISH && empty_a && empty_b;

  always_ff @(posedge clk)
    if (!rst_n) begin
      list_valid  <= 1'b0;
      finder_busy <= 1'b0;
      turn_q      <= 1'b0;
    end else if (compute_start) begin
      list_valid  <= 1'b0;
      finder_busy <= 1'b1;
      turn_q      <= 1'b0;
    end else begin
      if (load_list || load_end)
        list_valid <= 1'b1;
      else if (list_pop)
        list_valid <= 1'b0;
      if (load_end)
        finder_busy <= 1'b0;
      if (load_list)
        turn_q <= source_offset != last_offset_q && !turn_q;
    end

  sct_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_list || load_end),
    .scan_en   (scan_en),
    .gated_clk (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk)
    {list_slots, list_offset, list_hit_valid, list_hit_addr} <= source;

  always_ff @(posedge clk)
    if (!rst_n) begin
      list_end          <= 1'b0;
      list_window_first <= 1'b0;
      list_window_last  <= 1'b0;
    end else if (load_list || load_end) begin
      list_end          <= load_end;
      list_window_first <= !load_end && source_offset == first_offset_q;
      list_window_last  <= !load_end && source_offset == last_offset_q;
    end

endmodule
