// ============================================================================
// sct_finder_engine.sv: merge engine over one coordinate copy
// ============================================================================

module sct_finder_engine
  import sct_pkg::*;
#(
  parameter int ENGINE   = 0,
  parameter int POINTERS = 14,
  parameter int GALLOP_PAIRS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             block_start,
  input  logic                             window_start,
  input  logic [OFFSETS-1:0]               offset_mask,
  input  logic [COUNT_BITS-1:0]            active_count,
  input  logic [3:0]                       window_slots,
  input  logic [SLOTS-1:0][COORD_BITS-1:0] out_coord,
  input  logic [SLOTS-1:0][ADDR_BITS-1:0]  out_addr,
  output logic                             ram_enable,
  output logic [7:0]                       ram_addr,
  input  logic [COORD_BITS-1:0]            ram_even_data,
  input  logic [COORD_BITS-1:0]            ram_odd_data,
  input  logic                             list_space,
  output logic                             list_push,
  output logic [4:0]                       list_offset,
  output logic [SLOTS-1:0]                 list_hit_valid,
  output logic [SLOTS-1:0][ADDR_BITS-1:0]  list_hit_addr,
  output logic                             busy
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    PRIME,
    RUN,
    FLUSH,
    READ,
    STEP,
    GALLOP
  } state_t;

  state_t                  state_q;
  logic                    pending_q;
  logic                    write_back_q;
  logic [4:0]              offset_q;
  logic [4:0]              list_offset_q;
  logic [COUNT_BITS-1:0]   pointer_q;
  logic [ADDR_BITS-1:0]    pair_q;
  logic [ADDR_BITS-1:0]    pair_one_q;
  logic [ADDR_BITS-1:0]    pair_two_q;
  logic [COORD_BITS-1:0]   even_q;
  logic [COORD_BITS-1:0]   odd_q;
  logic [2:0]              slot_q;
  logic [2:0]              target_index_q;
  logic [COORD_BITS-1:0]   target_q;
  logic                    target_ok_q;
  logic [COORD_BITS-1:0]   next_target_q;
  logic                    next_ok_q;
  logic [SLOTS-1:0]        hit_valid_q;
  logic [SLOTS-1:0][ADDR_BITS-1:0] hit_addr_q;
  logic [7:0]              base_q;
  logic [8:0]              probe_bit_q;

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

  logic [5:0] first_q;
  logic [5:0] second_q;
  logic [5:0] skip_q;
  logic [5:0] next_offset_q;

  always_ff @(posedge clk) begin
    first_q       <= next_active(offset_mask, 6'd0, 1'b1);
    second_q      <= next_active(offset_mask, first_q, 1'b0);
    skip_q        <= next_active(offset_mask, {1'b0, offset_q}, 1'b0);
    next_offset_q <= next_active(offset_mask, skip_q, 1'b0);
  end

  logic [5:0] own_first;

  assign own_first = ENGINE == 0 ? first_q : second_q;

  // ==========================================================================
  // Targets
  // ==========================================================================

  // Step codes 0, 1 and 2 add -1, 0 and +1 to a field. A field that leaves
  // its range clears the ok bit instead of carrying into the next field.
  function automatic logic [5:0] field_steps(logic [4:0] offset);
    field_steps = '0;
    for (int k = 0; k < OFFSETS; k++)
      if (offset == 5'(k))
        field_steps = {2'(k / 9), 2'((k / 3) % 3), 2'(k % 3)};
  endfunction

  logic [1:0]             step_x;
  logic [1:0]             step_y;
  logic [1:0]             step_z;
  logic [5:0]             steps_q;
  logic [COORD_BITS-1:0]  source_q;
  logic [1:0]             bound_mode_q;
  logic [ADDR_BITS-1:0]   source_addr_q;
  logic [7:0]             next_bound_q;
  logic [7:0]             bound_q;
  logic [ADDR_BITS-1:0]   next_addr_q;
  logic [ADDR_BITS-1:0]   addr_q;
  logic [ADDR_BITS-1:0]   gap_q;
  logic [12:0]            shifted_x;
  logic [12:0]            shifted_y;
  logic [8:0]             shifted_z;
  logic [COORD_BITS-1:0]  shifted;
  logic                   shifted_ok;

  assign {step_z, step_y, step_x} = steps_q;

  assign shifted_x  = {1'b0, source_q[11:0]} + {{12{step_x == 2'd0}}, step_x != 2'd1};
  assign shifted_y  = {1'b0, source_q[23:12]} + {{12{step_y == 2'd0}}, step_y != 2'd1};
  assign shifted_z  = {1'b0, source_q[31:24]} + {{8{step_z == 2'd0}}, step_z != 2'd1};
  assign shifted    = {shifted_z[7:0], shifted_y[11:0], shifted_x[11:0]};
  assign shifted_ok = !shifted_x[12] && !shifted_y[12] && !shifted_z[8];

  // A field that falls below zero wraps to its maximum and would place the
  // search beyond later slots' neighbours, so the search target clears that
  // field and the fields below it. A field past its maximum wraps low, which
  // is a safe bound.
  logic                  under_x;
  logic                  under_y;
  logic                  under_z;
  logic [COORD_BITS-1:0] search_target;

  assign under_x       = shifted_x[12] && step_x == 2'd0;
  assign under_y       = shifted_y[12] && step_y == 2'd0;
  assign under_z       = shifted_z[8] && step_z == 2'd0;
  assign search_target = {under_z ? 8'd0 : shifted_z[7:0],
                          under_z || under_y ? 12'd0 : shifted_y[11:0],
                          under_z || under_y || under_x ? 12'd0 : shifted_x[11:0]};

  // Own-address bound
  // A target at or above its output coordinate (offsets 13 to 26) lies at or
  // after the output's own entry in a sorted list, and the dx = -1 target
  // (offset 12) at or after the entry before it. The bound is a pair index,
  // and 0 where an offset gives none.
  localparam logic [1:0] BOUND_NONE  = 2'd0;
  localparam logic [1:0] BOUND_OWN   = 2'd1;
  localparam logic [1:0] BOUND_BELOW = 2'd2;

  function automatic logic [1:0] bound_mode(logic [4:0] offset);
    if (offset > 5'd12)
      bound_mode = BOUND_OWN;
    else if (offset == 5'd12)
      bound_mode = BOUND_BELOW;
    else
      bound_mode = BOUND_NONE;
  endfunction

  logic [ADDR_BITS-1:0] below_addr;
  logic [7:0]           own_bound;

  assign below_addr = source_addr_q == '0 ? '0 : source_addr_q - 9'd1;
  assign own_bound  = bound_mode_q == BOUND_OWN   ? source_addr_q[8:1] :
                      bound_mode_q == BOUND_BELOW ? below_addr[8:1] : 8'd0;

  // ==========================================================================
  // Pair compare
  // ==========================================================================

  // The registered pair holds entries 2i and 2i+1. Entry 2i lies behind the
  // pointer when the pointer is odd, and entries at or above N are past the end.
  logic [COUNT_BITS-1:0] entry_even;
  logic [COUNT_BITS-1:0] entry_odd;
  logic                  even_end;
  logic                  odd_end;
  logic                  even_behind;
  logic                  even_less;
  logic                  even_equal;
  logic                  odd_less;
  logic                  odd_equal;

  assign entry_even  = {pair_q, 1'b0};
  assign entry_odd   = {pair_q, 1'b1};
  assign even_end    = entry_even >= active_count;
  assign odd_end     = entry_odd >= active_count;
  assign even_behind = pointer_q[0];
  assign even_less   = even_q < target_q;
  assign even_equal  = even_q == target_q;
  assign odd_less    = odd_q < target_q;
  assign odd_equal   = odd_q == target_q;

  logic                  run;
  logic                  settle;
  logic                  resolve;
  logic                  undo;
  logic                  check_q;
  logic                  hit;
  logic [ADDR_BITS-1:0]  hit_entry;
  logic                  consume;
  logic [COUNT_BITS-1:0] pointer_next;
  logic                  list_done;

  always_comb begin
    settle       = 1'b0;
    hit          = 1'b0;
    hit_entry    = entry_even[ADDR_BITS-1:0];
    consume      = 1'b0;
    pointer_next = pointer_q;
    if (!target_ok_q) begin
      settle = 1'b1;
    end else if (!even_behind && even_end) begin
      settle = 1'b1;
    end else if (!even_behind && !even_less) begin
      settle       = 1'b1;
      hit          = even_equal;
      pointer_next = entry_even;
    end else if (odd_end) begin
      settle       = 1'b1;
      pointer_next = entry_odd;
    end else if (!odd_less) begin
      settle       = 1'b1;
      hit          = odd_equal;
      hit_entry    = entry_odd[ADDR_BITS-1:0];
      pointer_next = entry_odd;
    end else begin
      consume      = 1'b1;
      pointer_next = entry_odd + 10'd1;
    end
  end

  // A merge that resumed at a predicted pair whose even entry lies above the
  // target may have passed it, so that compare settles nothing and the merge
  // resumes at the fallback pair instead.
  assign undo    = run && check_q && target_ok_q && (even_end || (!even_less && !even_equal));
  assign resolve = settle && !undo;

  assign list_done = resolve && {1'b0, slot_q} == window_slots - 4'd1;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                  stall;
  logic                  load_pointer;
  logic                  begin_list;
  logic                  shift_targets;
  logic                  searching;
  logic                  step;
  logic                  taken;
  logic                  list_fresh;
  logic                  first_list;
  logic                  next_list;
  logic                  search_enter;
  logic                  gallop_enter;
  logic                  gallop_start;
  logic                  gallop;
  logic                  over;
  logic [1:0]            lead_q;
  logic [ADDR_BITS-1:0]  gallop_base_q;
  logic [ADDR_BITS-1:0]  gallop_low_q;
  logic [ADDR_BITS-1:0]  gallop_mid_q;
  logic [ADDR_BITS-1:0]  gallop_next;
  logic [ADDR_BITS-1:0]  after_q;
  logic [ADDR_BITS-1:0]  distance_q;
  logic                  slot_jump;
  logic                  slot_start_q;
  logic [COUNT_BITS-1:0] predicted;
  logic [COUNT_BITS:0]   strided;
  logic [COUNT_BITS-1:0] settled_q;
  logic [COUNT_BITS-1:0] settled_before_q;
  logic                  predict_ok;
  logic                  stride_ok;
  logic [7:0]            predicted_pair;
  logic [7:0]            guess;
  logic [7:0]            slot_target;
  logic [7:0]            fallback_q;
  logic                  jump_q;
  logic                  jumped_q;
  logic [5:0]            walk_pairs_q;
  logic [POINTERS-1:0]   fresh_q;
  logic [3:0]            list_index_q;

  assign stall         = pending_q && !list_space;
  assign run           = state_q == RUN;
  assign load_pointer  = state_q == START && !stall;
  assign begin_list    = load_pointer && !jump_q;
  assign shift_targets = begin_list || (state_q == PRIME && !jump_q) || (run && resolve);
  assign searching     = state_q == READ || state_q == STEP;
  assign step          = state_q == STEP;
  assign gallop        = state_q == GALLOP;
  assign taken         = !even_end && even_less;
  assign list_push     = (state_q == START || state_q == FLUSH || searching) && pending_q && list_space;
  assign busy          = state_q != IDLE;

  // The lists of a window are either all fresh (the block's first window)
  // or none, so the ending list's bit also stands for the next one.
  assign list_fresh    = fresh_q[list_index_q];
  assign first_list    = state_q == IDLE && window_start && !own_first[5];
  assign next_list     = run && list_done && !next_offset_q[5];
  // Slot jump
  // In its first compare a slot may resume further on: at its own bound, at
  // the previous slot's pointer moved by the distance between the two
  // outputs, or moved by the distance between the two previous pointers,
  // whichever lies latest. The bound is safe, and a prediction is checked by
  // the first compare after it. The pair must lie more than two pairs past
  // the pair in compare, which the walk reaches as soon.
  assign predicted      = pointer_q + {1'b0, gap_q};
  assign strided        = {pointer_q, 1'b0} - {1'b0, settled_before_q};
  assign stride_ok      = slot_q > 3'd1 && strided[COUNT_BITS:COUNT_BITS-1] == 2'd0;
  assign guess          = !predicted[COUNT_BITS-1] && (!stride_ok || predicted[8:1] > strided[8:1]) ?
                            predicted[8:1] : stride_ok ? strided[8:1] : 8'd0;
  assign predict_ok     = slot_q != 3'd0 && guess > bound_q;
  assign predicted_pair = guess;
  assign slot_target    = predict_ok ? predicted_pair : bound_q;
  assign slot_jump      = run && consume && slot_start_q && {1'b0, slot_target} > pair_two_q;
  assign search_enter   = (first_list && fresh_q[0]) || (next_list && list_fresh);

  // Gallop
  // A slot that walks GALLOP_PAIRS pairs without settling goes on to read
  // pairs 4, 8, 16 and on past the pair in compare, one a cycle, until one's
  // even entry is not below the target or lies past the end. Pairs 1 and 2,
  // already read, are still merged in RUN (the lead), and a slot that settles
  // there has its next reads put back in order. The merge resumes at the
  // last pair read below the target, or from a distance of 16 on at the
  // start of four pairs that a binary search narrows the interval to. A slot
  // gallops once, so an unsorted block still ends.
  assign gallop_enter   = run && consume && !slot_jump && !jumped_q && lead_q == 2'd0 &&
                          walk_pairs_q == 6'(GALLOP_PAIRS - 1);
  assign gallop_start   = run && consume && lead_q == 2'd1;
  assign over           = even_end || !even_less;
  assign gallop_next    = pair_two_q[8] ? 9'h100 : {pair_two_q[7:0], 1'b0} - gallop_base_q;

  always_ff @(posedge clk)
    if (!rst_n || block_start) begin
      state_q      <= IDLE;
      pending_q    <= 1'b0;
      write_back_q <= 1'b0;
    end else begin
      write_back_q <= run && list_done;

      if (run && list_done)
        pending_q <= 1'b1;
      else if (list_push)
        pending_q <= 1'b0;

      case (state_q)
        IDLE:
          if (first_list && search_enter)
            state_q <= STEP;
          else if (first_list)
            state_q <= START;
        START:
          if (!stall)
            state_q <= PRIME;
        PRIME:
          state_q <= RUN;
        RUN:
          if (next_list && search_enter)
            state_q <= STEP;
          else if (next_list)
            state_q <= START;
          else if (list_done)
            state_q <= FLUSH;
          else if (undo || slot_jump)
            state_q <= START;
          else if (gallop_start)
            state_q <= GALLOP;
        FLUSH:
          if (list_space)
            state_q <= IDLE;
        READ:
          state_q <= STEP;
        STEP:
          if (probe_bit_q[0] || (jump_q && probe_bit_q[2]))
            state_q <= START;
          else
            state_q <= READ;
        GALLOP:
          if (over && distance_q[ADDR_BITS-1:4] != '0)
            state_q <= READ;
          else if (over)
            state_q <= START;
        default:
          state_q <= IDLE;
      endcase
    end

  // Targets pass through three registers: the raw output coordinate, the
  // next slot's target and the current slot's target. A list restarts the
  // chain at slot 0 of the window.
  always_ff @(posedge clk)
    if (state_q == IDLE) begin
      offset_q       <= own_first[4:0];
      steps_q        <= field_steps(own_first[4:0]);
      bound_mode_q   <= bound_mode(own_first[4:0]);
      source_q       <= out_coord[0];
      source_addr_q  <= out_addr[0];
      target_index_q <= 3'd1;
    end else if (run && list_done) begin
      offset_q       <= next_offset_q[4:0];
      steps_q        <= field_steps(next_offset_q[4:0]);
      bound_mode_q   <= bound_mode(next_offset_q[4:0]);
      list_offset_q  <= offset_q;
      source_q       <= out_coord[0];
      source_addr_q  <= out_addr[0];
      target_index_q <= 3'd1;
    end else if (shift_targets) begin
      source_q       <= out_coord[target_index_q];
      source_addr_q  <= out_addr[target_index_q];
      target_index_q <= target_index_q + 3'd1;
    end

  always_ff @(posedge clk)
    if (shift_targets) begin
      target_q      <= next_target_q;
      target_ok_q   <= next_ok_q;
      bound_q       <= next_bound_q;
      addr_q        <= next_addr_q;
      gap_q         <= next_addr_q - addr_q;
      next_target_q <= shifted;
      next_ok_q     <= shifted_ok;
      next_bound_q  <= own_bound;
      next_addr_q   <= source_addr_q;
    end else if (step && probe_bit_q[8] && !jump_q) begin
      target_q      <= search_target;
    end

  // ==========================================================================
  // Pointer and pair
  // ==========================================================================

  // The engine's merge pointers are kept in list order. List j of a window
  // reads entry j, and its final pointer is written back one cycle after it
  // ends. A set bit per entry marks a pointer not yet written in the block.
  logic [3:0]            write_index_q;
  logic [COUNT_BITS-1:0] saved [POINTERS];
  logic [COUNT_BITS-1:0] start_pointer;

  always_ff @(posedge clk)
    if (state_q == IDLE)
      list_index_q <= '0;
    else if (run && list_done)
      list_index_q <= list_index_q + 4'd1;

  always_ff @(posedge clk)
    if (run && list_done)
      write_index_q <= list_index_q;

  always_ff @(posedge clk)
    if (!rst_n || block_start)
      fresh_q <= '1;
    else if (write_back_q)
      fresh_q[write_index_q] <= 1'b0;

  for (genvar j = 0; j < POINTERS; j++) begin : g_pointer
    logic                  gated_clk;
    logic [COUNT_BITS-1:0] entry_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_back_q && write_index_q == 4'(j)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      entry_q <= pointer_q;

    assign saved[j] = fresh_q[j] ? {1'b0, base_q, 1'b0} : entry_q;
  end

  // Jump state
  // After a jump the list keeps its slot, hits and targets, and its merge
  // resumes at the pair that a gallop found, at a prediction or at the
  // slot's bound rather than at its saved pointer.
  always_ff @(posedge clk)
    if (!rst_n || begin_list) begin
      walk_pairs_q <= '0;
      jumped_q     <= 1'b0;
      jump_q       <= 1'b0;
    end else begin
      if (load_pointer || (run && resolve))
        walk_pairs_q <= '0;
      else if (run && consume)
        walk_pairs_q <= walk_pairs_q + 6'd1;

      if (run && resolve)
        jumped_q <= 1'b0;
      else if (gallop_enter)
        jumped_q <= 1'b1;

      if (gallop_start || slot_jump || undo)
        jump_q <= 1'b1;
      else if (state_q == PRIME)
        jump_q <= 1'b0;
    end

  assign start_pointer = jump_q ? {1'b0, base_q, 1'b0} : saved[list_index_q];

  // The read address runs one pair ahead of the registered pair, so a pair
  // is compared every cycle while the pointer advances. Both candidate
  // addresses are registered to keep the adder off the compare path.
  logic [ADDR_BITS-1:0] pair_ahead;

  // Start search
  // A fresh list first finds the last pair whose even entry lies below slot
  // 0's target, one bit of the pair index per step from the top. A step
  // reads, registers and compares, so it takes two cycles, and the next
  // probe is one of two registered candidates as in the merge. The first
  // step only loads the target and reads pair 128, because both candidates
  // are 128 and pair_q is 0, so its compare changes nothing. A gallop's
  // search starts lower, at a probe bit below its distance, and adds the
  // bits to a base that need not be aligned.
  always_ff @(posedge clk)
    if (search_enter) begin
      base_q      <= '0;
      probe_bit_q <= 9'h100;
    end else if (step) begin
      probe_bit_q <= probe_bit_q >> 1;
      if (taken)
        base_q <= pair_q[7:0];
    end else if (slot_jump) begin
      base_q <= slot_target;
    end else if (undo) begin
      base_q <= fallback_q;
    end else if (gallop && over) begin
      base_q      <= gallop_low_q[7:0];
      probe_bit_q <= distance_q >> 2;
    end

  always_ff @(posedge clk)
    if (!rst_n || begin_list)
      lead_q <= '0;
    else if (gallop_enter)
      lead_q <= 2'd2;
    else if (run && (resolve || consume) && lead_q != 2'd0)
      lead_q <= resolve ? 2'd0 : lead_q - 2'd1;

  always_ff @(posedge clk) begin
    if (gallop_enter)
      gallop_base_q <= pair_q;

    if (run && consume && lead_q == 2'd2)
      after_q <= pair_one_q + 9'd1;

    if (gallop_start) begin
      gallop_low_q <= after_q;
      distance_q   <= 9'd4;
    end else if (gallop && !over) begin
      gallop_low_q <= pair_q;
      gallop_mid_q <= pair_q + (distance_q >> 1);
      distance_q   <= distance_q << 1;
    end
  end

  always_ff @(posedge clk)
    if (slot_jump) begin
      fallback_q <= {1'b0, bound_q} > pair_one_q ? bound_q : pair_one_q[7:0];
    end

  always_ff @(posedge clk)
    if (run && resolve) begin
      settled_q        <= pointer_next;
      settled_before_q <= settled_q;
    end

  always_ff @(posedge clk)
    if (!rst_n || block_start) begin
      check_q      <= 1'b0;
      slot_start_q <= 1'b0;
    end else begin
      slot_start_q <= (run && resolve) || (state_q == PRIME && !jump_q);
      if (slot_jump)
        check_q <= predict_ok;
      else if (run)
        check_q <= 1'b0;
    end

  // Pair registers
  always_ff @(posedge clk)
    if (load_pointer) begin
      pointer_q  <= start_pointer;
      pair_q     <= start_pointer[COUNT_BITS-1:1];
      pair_one_q <= start_pointer[COUNT_BITS-1:1] + 9'd1;
      pair_two_q <= start_pointer[COUNT_BITS-1:1] + 9'd2;
      if (begin_list)
        slot_q <= '0;
    end else begin
      if (run)
        pointer_q <= pointer_next;

      if (run && resolve)
        slot_q <= slot_q + 3'd1;

      if (search_enter) begin
        pair_q     <= '0;
        pair_one_q <= 9'h080;
        pair_two_q <= 9'h080;
      end else if (gallop_enter) begin
        pair_q     <= pair_one_q;
        pair_one_q <= pair_two_q;
        pair_two_q <= pair_two_q + 9'd2;
      end else if (run && consume) begin
        pair_q     <= pair_one_q;
        pair_one_q <= pair_two_q;
        pair_two_q <= lead_q != 2'd0 ? gallop_next : pair_two_q + 9'd1;
      end else if (run && resolve && lead_q == 2'd2) begin
        pair_two_q <= pair_one_q + 9'd1;
      end else if (run && resolve && lead_q == 2'd1) begin
        pair_one_q <= after_q;
        pair_two_q <= after_q + 9'd1;
      end else if (gallop && over) begin
        pair_q     <= gallop_mid_q;
      end else if (gallop) begin
        pair_q     <= pair_one_q;
        pair_one_q <= pair_two_q;
        pair_two_q <= gallop_next;
      end else if (state_q == READ) begin
        pair_one_q <= {1'b0, base_q} + {1'b0, probe_bit_q[8:1]};
        pair_two_q <= pair_q + {1'b0, probe_bit_q[8:1]};
      end else if (step) begin
        pair_q     <= taken ? pair_two_q : pair_one_q;
      end
    end

  always_ff @(posedge clk)
    if (state_q == PRIME || state_q == READ || gallop || (run && consume)) begin
      even_q <= ram_even_data;
      odd_q  <= ram_odd_data;
    end

  assign pair_ahead = gallop && over ? gallop_mid_q :
                      run && resolve && lead_q == 2'd1 ? after_q :
                      (run && consume) || (step && taken) || gallop ? pair_two_q : pair_one_q;
  assign ram_enable = load_pointer || state_q == PRIME || run || step || gallop;
  assign ram_addr   = state_q == START ? start_pointer[8:1] : pair_ahead[7:0];

  // ==========================================================================
  // Hit list
  // ==========================================================================

  always_ff @(posedge clk)
    if (begin_list) begin
      hit_valid_q <= '0;
      hit_addr_q  <= '0;
    end else if (run && resolve) begin
      hit_valid_q[slot_q] <= hit;
      hit_addr_q[slot_q]  <= hit ? hit_entry : '0;
    end

  assign list_offset    = list_offset_q;
  assign list_hit_valid = hit_valid_q;
  assign list_hit_addr  = hit_addr_q;

endmodule
