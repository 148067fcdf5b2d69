// ============================================================================
// sct_sequencer.sv: weight-set schedule, hit issue and window tokens
// ============================================================================

module sct_sequencer
  import sct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        list_valid,
  input  logic                        list_end,
  input  logic                        list_window_first,
  input  logic                        list_window_last,
  input  logic [3:0]                  list_slots,
  input  logic [SLOTS-1:0]            list_hit_valid,
  input  logic [SLOTS*ADDR_BITS-1:0]  list_hit_addr,
  output logic                        list_pop,

  input  logic                        wgt_ready,
  output logic                        wgt_ready_next,
  input  logic                        beat_valid,
  input  logic                        beat_last,
  output logic                        beat_bank,

  output logic                        issue_valid,
  output logic                        issue_start,
  output logic [2:0]                  issue_slot,
  output logic                        issue_bank,
  output logic [ADDR_BITS-1:0]        issue_voxel,
  output logic [GROUP_BITS-1:0]       issue_group,

  input  logic                        token_ready,
  input  logic                        token_ready_ahead,
  output logic                        drain_start,
  output logic [3:0]                  drain_slots,

  output logic                        wgt_framing_error,
  output logic                        compute_done
);

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // ==========================================================================
  // State
  // ==========================================================================

  // Set n loads into one bank while the hits of set n-1 issue from the
  // other, slot j with beat j. The issue registers hold set n-1.
  logic [2:0]                   beat_q;
  logic [GROUP_BITS-1:0]        load_group_q;
  logic                         load_bank_q;
  logic                         load_first_q;
  logic                         load_last_q;

  logic                         issue_pending_q;
  logic [GROUP_BITS-1:0]        issue_group_q;
  logic                         issue_bank_q;
  logic                         issue_first_q;
  logic [3:0]                   issue_slots_q;
  logic [SLOTS-1:0]             issue_hit_valid_q;
  logic [SLOTS*ADDR_BITS-1:0]   issue_hit_addr_q;

  logic                         window_open_q;
  logic [3:0]                   window_slots_q;
  logic                         flushing_q;
  logic                         closing_q;

  // ==========================================================================
  // Step decode
  // ==========================================================================

  logic list_start;
  logic block_end;
  logic flush_step;
  logic close_step;
  logic step;
  logic set_done;
  logic window_token;

  assign list_start   = beat_q == 3'd0 && load_group_q == '0;
  assign block_end    = !flushing_q && !closing_q && list_start && list_valid && list_end;
  assign flush_step   = flushing_q;
  assign close_step   = closing_q && token_ready;
  assign step         = beat_valid || flush_step;
  assign set_done     = beat_valid && beat_q == 3'd7;
  assign window_token = issue_pending_q && beat_q == 3'd0 && issue_group_q == '0 && issue_first_q;

  // ==========================================================================
  // Issue
  // ==========================================================================

  always_comb begin
    issue_valid = 1'b0;
    issue_start = 1'b0;
    if (step) begin
      issue_valid = issue_pending_q && issue_hit_valid_q[beat_q];
      issue_start = beat_valid && window_token;
    end else if (close_step) begin
      issue_start = 1'b1;
    end
  end

  assign issue_slot  = beat_q;
  assign issue_bank  = issue_bank_q;
  assign issue_group = issue_group_q;
  assign issue_voxel = issue_hit_addr_q[ADDR_BITS*beat_q +: ADDR_BITS];
  assign beat_bank   = load_bank_q;

  // Only a token that follows a computed window starts a drain
  assign drain_start = (beat_valid && window_token && window_open_q) || close_step;
  assign drain_slots = window_slots_q;

  assign wgt_framing_error = beat_valid
                          && beat_last != (beat_q == 3'd7 && load_group_q == LAST_GROUP && load_last_q);

  assign list_pop     = (set_done && load_group_q == '0) || (block_end && !issue_pending_q) || close_step;
  assign compute_done = (block_end && !issue_pending_q) || close_step;

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [2:0]                   beat_d;
  logic [GROUP_BITS-1:0]        load_group_d;
  logic                         load_bank_d;
  logic                         load_first_d;
  logic                         load_last_d;
  logic                         issue_pending_d;
  logic [GROUP_BITS-1:0]        issue_group_d;
  logic                         issue_bank_d;
  logic                         issue_first_d;
  logic                         window_open_d;
  logic [3:0]                   window_slots_d;
  logic                         flushing_d;
  logic                         closing_d;

  always_comb begin
    beat_d          = beat_q;
    load_group_d    = load_group_q;
    load_bank_d     = load_bank_q;
    load_first_d    = load_first_q;
    load_last_d     = load_last_q;
    issue_pending_d = issue_pending_q;
    issue_group_d   = issue_group_q;
    issue_bank_d    = issue_bank_q;
    issue_first_d   = issue_first_q;
    window_open_d   = window_open_q;
    window_slots_d  = window_slots_q;
    flushing_d      = flushing_q;
    closing_d       = closing_q;

    if (step)
      beat_d = beat_q + 3'd1;

    if (beat_valid && list_start) begin
      load_first_d = list_window_first;
      load_last_d  = list_window_last;
    end

    if (beat_valid && window_token) begin
      window_open_d  = 1'b1;
      window_slots_d = issue_slots_q;
    end

    if (set_done) begin
      load_group_d    = load_group_q + 1'b1;
      load_bank_d     = !load_bank_q;
      issue_pending_d = 1'b1;
      issue_group_d   = load_group_q;
      issue_bank_d    = load_bank_q;
      if (load_group_q == '0)
        issue_first_d = list_window_first;
    end

    if (block_end && issue_pending_q)
      flushing_d = 1'b1;

    if (flush_step && beat_q == 3'd7) begin
      flushing_d = 1'b0;
      closing_d  = 1'b1;
    end

    if (close_step) begin
      closing_d       = 1'b0;
      issue_pending_d = 1'b0;
      window_open_d   = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      beat_q          <= 3'd0;
      load_group_q    <= '0;
      load_bank_q     <= 1'b0;
      load_first_q    <= 1'b0;
      load_last_q     <= 1'b0;
      issue_pending_q <= 1'b0;
      issue_group_q   <= '0;
      issue_bank_q    <= 1'b0;
      issue_first_q   <= 1'b0;
      window_open_q   <= 1'b0;
      window_slots_q  <= '0;
      flushing_q      <= 1'b0;
      closing_q       <= 1'b0;
    end else begin
      beat_q          <= beat_d;
      load_group_q    <= load_group_d;
      load_bank_q     <= load_bank_d;
      load_first_q    <= load_first_d;
      load_last_q     <= load_last_d;
      issue_pending_q <= issue_pending_d;
      issue_group_q   <= issue_group_d;
      issue_bank_q    <= issue_bank_d;
      issue_first_q   <= issue_first_d;
      window_open_q   <= window_open_d;
      window_slots_q  <= window_slots_d;
      flushing_q      <= flushing_d;
      closing_q       <= closing_d;
    end

  // Hits of a list are taken when its first set has loaded, as the list
  // then leaves the head of the finder queue
  always_ff @(posedge clk)
    if (set_done && load_group_q == '0) begin
      issue_slots_q     <= list_slots;
      issue_hit_valid_q <= list_hit_valid;
      issue_hit_addr_q  <= list_hit_addr;
    end

  // ==========================================================================
  // Weight ready
  // ==========================================================================

  // wgt_ready for the next edge is decided before the beat that may be
  // accepted at this edge is seen, so the next beat is either beat_d or the
  // one after it. Either must find its list at the head of the queue and,
  // when its issue carries a window token, room in the drain. The drain
  // answer is taken two edges ahead of the token.
  logic next_list_ok;
  logic next_token_ok;
  logic after_list_ok;
  logic after_token_ok;
  logic ready_first;
  logic ready_second;

  assign next_list_ok   = !(beat_d == 3'd0 && load_group_d == '0) || (list_valid && !list_end);
  assign next_token_ok  = !(beat_d == 3'd0 && issue_pending_d && issue_group_d == '0 && issue_first_d)
                       || token_ready_ahead;
  assign after_list_ok  = !(beat_d == 3'd7 && load_group_d == LAST_GROUP) || (list_valid && !list_end);
  assign after_token_ok = !(beat_d == 3'd7 && load_group_d == '0 && load_first_d) || token_ready_ahead;

  assign ready_first  = next_list_ok && next_token_ok;
  assign ready_second = after_list_ok && after_token_ok;

  assign wgt_ready_next = !flushing_d && !closing_d && ready_first && (!wgt_ready || ready_second);

endmodule
