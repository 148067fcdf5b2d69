// ============================================================================
// sct_finder_engine.sv: neighbour search over one coordinate copy
// ============================================================================

module sct_finder_engine
  import sct_pkg::*;
#(
  parameter int ENGINE   = 0,
  parameter int POINTERS = 14
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             block_start,
  input  logic                             window_offer,
  input  logic [3:0]                       window_slots,
  input  logic [SLOTS-1:0][ADDR_BITS-1:0]  window_addr,
  output logic                             window_fetched,
  input  logic [OFFSETS-1:0]               offset_mask,
  input  logic [COUNT_BITS-1:0]            active_count,
  output logic                             ram_even_enable,
  output logic [7:0]                       ram_even_addr,
  output logic                             ram_odd_enable,
  output logic [7:0]                       ram_odd_addr,
  input  logic [COORD_BITS-1:0]            ram_even_data,
  input  logic [COORD_BITS-1:0]            ram_odd_data,
  input  logic                             list_space,
  output logic                             list_push,
  output logic [3:0]                       list_slots,
  output logic [4:0]                       list_offset,
  output logic [SLOTS-1:0]                 list_hit_valid,
  output logic [SLOTS-1:0][ADDR_BITS-1:0]  list_hit_addr,
  output logic                             busy
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD,
    TARGET,
    SEARCH,
    PUSH
  } state_t;

  state_t state_q;

  // ==========================================================================
  // Offset order
  // ==========================================================================

  // The engines take the active offsets in turn, engine 0 the first, third
  // and so on. Each step to the engine's next offset skips one active offset
  // and is found by two registered searches while a list runs. Bit 5 of a
  // search result is set when no active offset follows.
  function automatic logic [5:0] next_active(logic [OFFSETS-1:0] mask, logic [5:0] after, logic from_start);
    next_active = 6'h20;
    if (!after[5])
      for (int k = OFFSETS - 1; k >= 0; k--)
        if (mask[k] && (from_start || 5'(k) > after[4:0]))
          next_active = 6'(k);
  endfunction

  logic [4:0] offset_q;
  logic [5:0] first_q;
  logic [5:0] second_q;
  logic [5:0] skip_q;
  logic [5:0] next_offset_q;
  logic [5:0] own_first;

  always_ff @(posedge clk) begin
    first_q       <= next_active(offset_mask, 6'd0, 1'b1);
    second_q      <= next_active(offset_mask, first_q, 1'b0);
    skip_q        <= next_active(offset_mask, {1'b0, offset_q}, 1'b0);
    next_offset_q <= next_active(offset_mask, skip_q, 1'b0);
  end

  assign own_first = ENGINE == 0 ? first_q : second_q;

  // ==========================================================================
  // Window fetch
  // ==========================================================================

  // The engine reads the coordinates of a window's output voxels through its
  // own coordinate copy into its own registers, so that it can start a
  // window while the other engine still searches the window before. Each
  // cycle reads the first slot still to be read whose address is even and
  // the first whose address is odd, one from each SRAM of the copy.
  logic [3:0]       slots_q;
  logic [SLOTS-1:0] to_read_q;
  logic [SLOTS-1:0] odd_slot;
  logic [SLOTS-1:0] even_pick;
  logic [SLOTS-1:0] odd_pick;
  logic             fetch_last;

  logic [SLOTS-1:0][7:0] pair_addr;

  for (genvar s = 0; s < SLOTS; s++) begin : g_parity
    assign odd_slot[s]  = window_addr[s][0];
    assign pair_addr[s] = window_addr[s][8:1];
  end

  always_comb begin
    even_pick = '0;
    odd_pick  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (to_read_q[s] && !odd_slot[s]) begin
        even_pick    = '0;
        even_pick[s] = 1'b1;
      end
      if (to_read_q[s] && odd_slot[s]) begin
        odd_pick    = '0;
        odd_pick[s] = 1'b1;
      end
    end
  end

  logic [7:0] even_fetch_addr;
  logic [7:0] odd_fetch_addr;

  always_comb begin
    even_fetch_addr = '0;
    odd_fetch_addr  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (even_pick[s])
        even_fetch_addr = pair_addr[s];
      if (odd_pick[s])
        odd_fetch_addr = pair_addr[s];
    end
  end

  assign fetch_last = state_q == FETCH && (to_read_q & ~even_pick & ~odd_pick) == '0;

  always_ff @(posedge clk)
    if (state_q == IDLE) begin
      slots_q <= window_slots;
      for (int s = 0; s < SLOTS; s++)
        to_read_q[s] <= 4'(s) < window_slots;
    end else if (state_q == FETCH) begin
      to_read_q <= to_read_q & ~even_pick & ~odd_pick;
    end

  logic [SLOTS-1:0] capture_q;
  logic [SLOTS-1:0] capture_odd_q;

  always_ff @(posedge clk)
    if (!rst_n)
      capture_q <= '0;
    else
      capture_q <= state_q == FETCH ? even_pick | odd_pick : '0;

  always_ff @(posedge clk)
    capture_odd_q <= odd_pick;

  logic [SLOTS-1:0][COORD_BITS-1:0] out_coord;

  for (genvar s = 0; s < SLOTS; s++) begin : g_out
    logic                  gated_clk;
    logic [COORD_BITS-1:0] coord_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_q[s]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      coord_q <= capture_odd_q[s] ? ram_odd_data : ram_even_data;

    assign out_coord[s] = coord_q;
  end

  // An engine with no offset of its own takes each window as it is offered.
  assign window_fetched = fetch_last || (state_q == IDLE && window_offer && own_first[5]);

  // ==========================================================================
  // Targets
  // ==========================================================================

  // Step codes 0, 1 and 2 add -1, 0 and +1 to a field. A field that leaves
  // its range clears the slot's live bit instead of carrying into the next
  // field, so translation keeps the sorted order of the live targets.
  function automatic logic [5:0] field_steps(logic [4:0] offset);
    field_steps = '0;
    for (int k = 0; k < OFFSETS; k++)
      if (offset == 5'(k))
        field_steps = {2'(k / 9), 2'((k / 3) % 3), 2'(k % 3)};
  endfunction

  logic [1:0] step_x;
  logic [1:0] step_y;
  logic [1:0] step_z;

  assign {step_z, step_y, step_x} = field_steps(offset_q);

  logic [SLOTS-1:0][COORD_BITS-1:0] shifted;
  logic [SLOTS-1:0]                 shifted_ok;

  for (genvar s = 0; s < SLOTS; s++) begin : g_shift
    logic [12:0] x;
    logic [12:0] y;
    logic [8:0]  z;

    assign x             = {1'b0, out_coord[s][11:0]} + {{12{step_x == 2'd0}}, step_x != 2'd1};
    assign y             = {1'b0, out_coord[s][23:12]} + {{12{step_y == 2'd0}}, step_y != 2'd1};
    assign z             = {1'b0, out_coord[s][31:24]} + {{8{step_z == 2'd0}}, step_z != 2'd1};
    assign shifted[s]    = {z[7:0], y[11:0], x[11:0]};
    assign shifted_ok[s] = !x[12] && !y[12] && !z[8] && 4'(s) < slots_q;
  end

  logic                             target_gated_clk;
  logic [SLOTS-1:0][COORD_BITS-1:0] target_q;
  logic [SLOTS-1:0]                 live_q;

  sct_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (state_q == TARGET),
    .scan_en   (scan_en),
    .gated_clk (target_gated_clk)
  );

  always_ff @(posedge target_gated_clk) begin
    target_q <= shifted;
    live_q   <= shifted_ok;
  end

  // ==========================================================================
  // Saved pointers
  // ==========================================================================

  // The engine's pointers are kept in list order. List j of a window starts
  // at entry j and writes its final pointer back there as it is pushed. A
  // set bit per entry marks a pointer not yet written in the block.
  logic [3:0]            list_index_q;
  logic [POINTERS-1:0]   fresh_q;
  logic [COUNT_BITS-1:0] saved [POINTERS];
  logic [COUNT_BITS-1:0] start_q;
  logic [COUNT_BITS-1:0] final_pointer;

  always_ff @(posedge clk)
    if (state_q == IDLE)
      list_index_q <= '0;
    else if (list_push)
      list_index_q <= list_index_q + 4'd1;

  always_ff @(posedge clk)
    if (!rst_n || block_start)
      fresh_q <= '1;
    else if (list_push)
      fresh_q[list_index_q] <= 1'b0;

  for (genvar j = 0; j < POINTERS; j++) begin : g_pointer
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] entry_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (list_push && list_index_q == 4'(j)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      entry_q <= final_pointer;

    assign saved[j] = fresh_q[j] ? '0 : entry_q;
  end

  always_ff @(posedge clk)
    if (state_q == TARGET)
      start_q <= saved[list_index_q];

  // ==========================================================================
  // Slot intervals
  // ==========================================================================

  // Each slot keeps the interval [low, high) of entries in which the first
  // entry at or above its target must lie. Entries from the list's start up
  // to low are below the target, entry high is not (or high is N), and equal
  // records whether entry high matches the target. A slot is settled when
  // its interval is empty, and its result is entry high.
  logic [SLOTS-1:0][COUNT_BITS-1:0] low_q;
  logic [SLOTS-1:0][COUNT_BITS-1:0] high_q;
  logic [SLOTS-1:0]                 equal_q;
  logic [SLOTS-1:0]                 settled;
  logic                             all_settled;

  for (genvar s = 0; s < SLOTS; s++) begin : g_settled
    assign settled[s] = !live_q[s] || low_q[s] >= high_q[s];
  end

  assign all_settled = &settled;

  // ==========================================================================
  // Probe pipeline
  // ==========================================================================

  // A probe reads one pair of entries. Its address is issued in cycle t, the
  // SRAM data is registered at the end of t+1 and compared with all eight
  // targets in t+2, so a result narrows every slot's interval three cycles
  // after its issue. Up to two probes are in flight while the next is chosen.
  logic       issue;
  logic [7:0] issue_pair;
  logic       sent_q;
  logic [7:0] sent_pair_q;
  logic       read_q;
  logic [7:0] read_pair_q;
  logic [COORD_BITS-1:0] even_q;
  logic [COORD_BITS-1:0] odd_q;

  always_ff @(posedge clk)
    if (state_q != SEARCH) begin
      sent_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      sent_q <= issue;
      read_q <= sent_q;
    end

  always_ff @(posedge clk) begin
    sent_pair_q <= issue_pair;
    read_pair_q <= sent_pair_q;
  end

  always_ff @(posedge clk)
    if (sent_q) begin
      even_q <= ram_even_data;
      odd_q  <= ram_odd_data;
    end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Entries at or above N are past the end and count as above every target.
  // The even entry of the start pair lies behind an odd start and counts as
  // below, as a merge from the start would never read it.
  logic [COUNT_BITS-1:0] entry_even;
  logic [COUNT_BITS-1:0] entry_odd;
  logic                  even_end;
  logic                  odd_end;
  logic                  even_behind;

  assign entry_even  = {1'b0, read_pair_q, 1'b0};
  assign entry_odd   = {1'b0, read_pair_q, 1'b1};
  assign even_end    = entry_even >= active_count;
  assign odd_end     = entry_odd >= active_count;
  assign even_behind = entry_even < start_q;

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (state_q == TARGET) begin
        low_q[s]   <= saved[list_index_q];
        high_q[s]  <= active_count;
        equal_q[s] <= 1'b0;
      end else if (state_q == SEARCH && read_q) begin
        if (even_behind || (!even_end && even_q < target_q[s])) begin
          if (!odd_end && odd_q < target_q[s]) begin
            if (entry_odd + 10'd1 > low_q[s])
              low_q[s] <= entry_odd + 10'd1;
          end else begin
            if (entry_odd > low_q[s])
              low_q[s] <= entry_odd;
            if (entry_odd < high_q[s]) begin
              high_q[s]  <= entry_odd;
              equal_q[s] <= !odd_end && odd_q == target_q[s];
            end
          end
        end else if (entry_even < high_q[s]) begin
          high_q[s]  <= entry_even;
          equal_q[s] <= !even_end && even_q == target_q[s];
        end
      end

  // ==========================================================================
  // Probe choice
  // ==========================================================================

  // A list first walks the pairs 0 to 4, 8, 16, 32, 64 and 128 past its
  // start pair, one a cycle, while some open slot reaches past the next one.
  // Targets close to the start settle there as in a merge, and every other
  // slot is left within one of the doubling steps. Then the first open slot
  // that no probe in flight can narrow takes a probe at the middle pair of
  // its interval. Every probe narrows every open slot that it falls in, so
  // a list ends after a bounded number of probes whatever the spacing of its
  // targets, and an unsorted block ends as well.
  logic [3:0] walk_q;
  logic [7:0] walk_step;
  logic [8:0] walk_pair;
  logic       walk_wanted;
  logic       walk;

  always_comb
    case (walk_q)
      4'd5:    walk_step = 8'd8;
      4'd6:    walk_step = 8'd16;
      4'd7:    walk_step = 8'd32;
      4'd8:    walk_step = 8'd64;
      4'd9:    walk_step = 8'd128;
      default: walk_step = {4'd0, walk_q};
    endcase

  assign walk_pair = {1'b0, start_q[9:1]} + {1'b0, walk_step};

  always_comb begin
    walk_wanted = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (!settled[s] && high_q[s] > {walk_pair, 1'b0})
        walk_wanted = 1'b1;
  end

  assign walk = state_q == SEARCH && walk_q != 4'd10 && walk_wanted && {walk_pair, 1'b0} < {1'b0, active_count};

  always_ff @(posedge clk)
    if (state_q == TARGET)
      walk_q <= '0;
    else if (walk)
      walk_q <= walk_q + 4'd1;
    else if (state_q == SEARCH)
      walk_q <= 4'd10;

  logic [SLOTS-1:0] open_slot;
  logic [SLOTS-1:0][7:0] middle;

  for (genvar s = 0; s < SLOTS; s++) begin : g_choice
    logic [COUNT_BITS:0] sum;
    logic                sent_narrows;
    logic                read_narrows;

    assign sum          = {1'b0, low_q[s]} + {1'b0, high_q[s]} - 11'd1;
    assign middle[s]    = sum[9:2];
    assign sent_narrows = sent_q && {1'b0, sent_pair_q, 1'b1} >= low_q[s] && {1'b0, sent_pair_q, 1'b0} < high_q[s];
    assign read_narrows = read_q && entry_odd >= low_q[s] && entry_even < high_q[s];
    assign open_slot[s] = !settled[s] && !sent_narrows && !read_narrows;
  end

  logic       choose;
  logic [7:0] chosen_pair;

  always_comb begin
    choose      = 1'b0;
    chosen_pair = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (open_slot[s]) begin
        choose      = 1'b1;
        chosen_pair = middle[s];
      end
  end

  assign issue           = walk || (state_q == SEARCH && choose);
  assign issue_pair      = walk ? walk_pair[7:0] : chosen_pair;
  assign ram_even_enable = issue || (state_q == FETCH && |even_pick);
  assign ram_odd_enable  = issue || (state_q == FETCH && |odd_pick);
  assign ram_even_addr   = state_q == FETCH ? even_fetch_addr : issue_pair;
  assign ram_odd_addr    = state_q == FETCH ? odd_fetch_addr : issue_pair;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic more_lists;

  assign more_lists = !next_offset_q[5];
  assign list_push  = state_q == PUSH && list_space;
  assign busy       = state_q != IDLE;

  always_ff @(posedge clk)
    if (!rst_n || block_start)
      state_q <= IDLE;
    else
      case (state_q)
        IDLE:
          if (window_offer && !own_first[5])
            state_q <= FETCH;
        FETCH:
          if (fetch_last)
            state_q <= LOAD;
        LOAD:
          state_q <= TARGET;
        TARGET:
          state_q <= SEARCH;
        SEARCH:
          if (all_settled)
            state_q <= PUSH;
        PUSH:
          if (list_space && more_lists)
            state_q <= TARGET;
          else if (list_space)
            state_q <= IDLE;
        default:
          state_q <= IDLE;
      endcase

  // The coordinates of the last slots read are registered at the end of
  // LOAD, so the first list's targets are formed in TARGET after it.
  always_ff @(posedge clk)
    if (state_q == IDLE)
      offset_q <= own_first[4:0];
    else if (list_push)
      offset_q <= next_offset_q[4:0];

  // ==========================================================================
  // Hit list
  // ==========================================================================

  // The pointer moves to the result of the last live slot, which for a
  // sorted block is where a merge through the list would stop.
  always_comb begin
    final_pointer = start_q;
    for (int s = 0; s < SLOTS; s++)
      if (live_q[s])
        final_pointer = high_q[s];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_hit
    assign list_hit_valid[s] = live_q[s] && equal_q[s];
    assign list_hit_addr[s]  = list_hit_valid[s] ? high_q[s][ADDR_BITS-1:0] : '0;
  end

  assign list_slots  = slots_q;
  assign list_offset = offset_q;

endmodule
