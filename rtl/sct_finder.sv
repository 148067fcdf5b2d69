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
  logic                            window_last;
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
    .window_last   (window_last),
    .window_slots  (window_slots),
    .window_addr   (window_addr)
  );

  // ==========================================================================
  // Block control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    FETCH,
    RUN,
    FINISH
  } state_t;

  state_t     state_q;
  logic [1:0] fetch_index_q;
  logic [3:0] window_slots_q;
  logic       window_last_q;
  logic       busy_a;
  logic       busy_b;
  logic       window_start;
  logic       empty_a;
  logic       empty_b;
  logic       load_end;

  assign window_start = state_q == FETCH && fetch_index_q == 2'd3;
  assign window_take  = window_start;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state_q       <= IDLE;
      fetch_index_q <= '0;
    end else if (compute_start) begin
      state_q       <= SCAN;
      fetch_index_q <= '0;
    end else begin
      case (state_q)
        SCAN:
          if (window_valid)
            state_q <= FETCH;
          else if (window_done)
            state_q <= FINISH;
        FETCH: begin
          fetch_index_q <= fetch_index_q + 2'd1;
          if (fetch_index_q == 2'd3)
            state_q <= RUN;
        end
        RUN:
          if (!busy_a && !busy_b && window_last_q)
            state_q <= FINISH;
          else if (!busy_a && !busy_b)
            state_q <= SCAN;
        FINISH:
          if (load_end)
            state_q <= IDLE;
        default:
          state_q <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state_q == SCAN) begin
      window_slots_q <= window_slots;
      window_last_q  <= window_last;
    end

  // ==========================================================================
  // Output coordinate fetch
  // ==========================================================================

  // Fetch step c reads slot 2c through copy A and slot 2c+1 through copy B,
  // each from the SRAM that holds the parity of its address.
  logic                  fetch;
  logic [ADDR_BITS-1:0]  fetch_even_addr;
  logic [ADDR_BITS-1:0]  fetch_odd_addr;
  logic                  fetch_even_valid;
  logic                  fetch_odd_valid;
  logic [1:0]            capture_index_q;
  logic                  capture_even_q;
  logic                  capture_odd_q;
  logic                  capture_even_parity_q;
  logic                  capture_odd_parity_q;

  assign fetch            = state_q == FETCH;
  assign fetch_even_addr  = window_addr[{fetch_index_q, 1'b0}];
  assign fetch_odd_addr   = window_addr[{fetch_index_q, 1'b1}];
  assign fetch_even_valid = fetch && {1'b0, fetch_index_q, 1'b0} < window_slots_q;
  assign fetch_odd_valid  = fetch && {1'b0, fetch_index_q, 1'b1} < window_slots_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      capture_even_q <= 1'b0;
      capture_odd_q  <= 1'b0;
    end else begin
      capture_even_q <= fetch_even_valid;
      capture_odd_q  <= fetch_odd_valid;
    end

  always_ff @(posedge clk) begin
    capture_index_q       <= fetch_index_q;
    capture_even_parity_q <= fetch_even_addr[0];
    capture_odd_parity_q  <= fetch_odd_addr[0];
  end

  logic [SLOTS-1:0][COORD_BITS-1:0] out_coord;

  for (genvar s = 0; s < SLOTS; s++) begin : g_out
    logic                  capture;
    logic                  gated_clk;
    logic [COORD_BITS-1:0] coord_q;

    if (s % 2 == 0) begin : g_even
      assign capture = capture_even_q && capture_index_q == 2'(s / 2);
    end else begin : g_odd
      assign capture = capture_odd_q && capture_index_q == 2'(s / 2);
    end

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (s % 2 == 0) begin : g_even_load
      always_ff @(posedge gated_clk)
        coord_q <= capture_even_parity_q ? coord_a1_data : coord_a0_data;
    end else begin : g_odd_load
      always_ff @(posedge gated_clk)
        coord_q <= capture_odd_parity_q ? coord_b1_data : coord_b0_data;
    end

    assign out_coord[s] = coord_q;
  end

  // ==========================================================================
  // Search engines
  // ==========================================================================

  logic                            ram_enable_a;
  logic [7:0]                      ram_addr_a;
  logic                            ram_enable_b;
  logic [7:0]                      ram_addr_b;
  logic                            full_a;
  logic                            full_b;
  logic                            push_a;
  logic                            push_b;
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
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .block_start    (compute_start),
    .window_start   (window_start),
    .offset_mask    (mask_q),
    .active_count   (count_q),
    .window_slots   (window_slots_q),
    .out_coord      (out_coord),
    .ram_enable     (ram_enable_a),
    .ram_addr       (ram_addr_a),
    .ram_even_data  (coord_a0_data),
    .ram_odd_data   (coord_a1_data),
    .list_space     (!full_a),
    .list_push      (push_a),
    .list_offset    (offset_a),
    .list_hit_valid (hit_valid_a),
    .list_hit_addr  (hit_addr_a),
    .busy           (busy_a)
  );

  sct_finder_engine #(
    .ENGINE   (1),
    .POINTERS (OFFSETS / 2)
  ) u_engine_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .block_start    (compute_start),
    .window_start   (window_start),
    .offset_mask    (mask_q),
    .active_count   (count_q),
    .window_slots   (window_slots_q),
    .out_coord      (out_coord),
    .ram_enable     (ram_enable_b),
    .ram_addr       (ram_addr_b),
    .ram_even_data  (coord_b0_data),
    .ram_odd_data   (coord_b1_data),
    .list_space     (!full_b),
    .list_push      (push_b),
    .list_offset    (offset_b),
    .list_hit_valid (hit_valid_b),
    .list_hit_addr  (hit_addr_b),
    .busy           (busy_b)
  );

  // ==========================================================================
  // Coordinate SRAM ports
  // ==========================================================================

  assign coord_a0_enable = ram_enable_a || (fetch_even_valid && !fetch_even_addr[0]);
  assign coord_a1_enable = ram_enable_a || (fetch_even_valid && fetch_even_addr[0]);
  assign coord_b0_enable = ram_enable_b || (fetch_odd_valid && !fetch_odd_addr[0]);
  assign coord_b1_enable = ram_enable_b || (fetch_odd_valid && fetch_odd_addr[0]);
  assign coord_a0_addr   = fetch ? fetch_even_addr[8:1] : ram_addr_a;
  assign coord_a1_addr   = fetch ? fetch_even_addr[8:1] : ram_addr_a;
  assign coord_b0_addr   = fetch ? fetch_odd_addr[8:1] : ram_addr_b;
  assign coord_b1_addr   = fetch ? fetch_odd_addr[8:1] : ram_addr_b;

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
    .push_data ({window_slots_q, offset_a, hit_valid_a, hit_addr_a}),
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
    .push_data ({window_slots_q, offset_b, hit_valid_b, hit_addr_b}),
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
