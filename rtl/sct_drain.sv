// ============================================================================
// sct_drain.sv: drain reader, column collectors and output FIFO
// ============================================================================

module sct_drain
  import sct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_port_n,
  input  logic                        rst_core_n,
  input  logic                        scan_en,

  input  logic                        drain_start,
  input  logic [3:0]                  drain_slots,
  output logic                        token_ready,
  output logic                        token_ready_ahead,

  output logic [3:0][2:0]             row_slot,
  input  logic [DRAIN_BITS-1:0]       tile_data [TILES],

  input  logic                        status_valid,
  input  logic [DRAIN_BITS-1:0]       status_word,
  output logic                        status_done,

  output logic                        drain_valid,
  input  logic                        drain_ready,
  output logic [DRAIN_BITS-1:0]       drain_data,
  output logic                        drain_last,
  output logic                        drain_status
);

  // A window's first read may enter the slot register TOKEN_LEAD edges after
  // its token left the sequencer. Its tiles copy at HIT_LATENCY, and a read
  // reaches the tile's drain_data register READ_STAGES edges after the slot
  // register, so reads of the old window must end by TOKEN_LEAD - 1.
  localparam int READ_STAGES = 3;
  localparam int TOKEN_LEAD  = HIT_LATENCY - READ_STAGES + 1;
  localparam int IN_FLIGHT   = 5;

  // A token checked two edges early leaves at most TOKEN_LEAD + 2 beats of
  // the old window unread, all of which must fit beside the IN_FLIGHT + 1
  // entries that a full-rate stream keeps reserved.
  localparam int DEPTH       = IN_FLIGHT + 1 + TOKEN_LEAD + 2;
  localparam int PTR_BITS    = $clog2(DEPTH);
  localparam int ENTRY_BITS  = DRAIN_BITS + 2;

  // ==========================================================================
  // Window start
  // ==========================================================================

  logic       next_pending_q;
  logic [3:0] next_slots_q;
  logic [2:0] wait_q;

  logic       credit;
  logic       start_now;
  logic       read;
  logic [7:0] beats_left_q;
  logic [6:0] index_q;
  logic [6:0] read_index;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      next_pending_q <= 1'b0;
      wait_q         <= '0;
    end else if (drain_start) begin
      next_pending_q <= 1'b1;
      wait_q         <= 3'(TOKEN_LEAD - 1);
    end else begin
      if (start_now)
        next_pending_q <= 1'b0;
      if (wait_q != '0)
        wait_q <= wait_q - 3'd1;
    end

  always_ff @(posedge clk)
    if (drain_start)
      next_slots_q <= drain_slots;

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Beat order is slot, then row, then column, so tile t = 4 x row + column
  logic [3:0] in_flight_q;
  logic [PTR_BITS:0] fifo_count;
  logic [4:0] reserved;

  assign reserved   = 5'(in_flight_q) + 5'(fifo_count);
  assign credit     = reserved < 5'(DEPTH);
  assign start_now  = next_pending_q && wait_q == '0 && beats_left_q == '0 && credit;
  assign read       = start_now || (beats_left_q != '0 && credit);
  assign read_index = start_now ? 7'd0 : index_q;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      beats_left_q <= '0;
      index_q      <= '0;
    end else if (start_now) begin
      beats_left_q <= {next_slots_q, 4'd0} - 8'd1;
      index_q      <= 7'd1;
    end else if (read) begin
      beats_left_q <= beats_left_q - 8'd1;
      index_q      <= index_q + 7'd1;
    end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic [IN_FLIGHT-1:0] pipe_valid_q;
  logic [IN_FLIGHT-1:0] pipe_last_q;
  logic [1:0]           pipe_row_q [IN_FLIGHT];
  logic [1:0]           pipe_col_q [IN_FLIGHT];
  logic [2:0]           slot_q;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      pipe_valid_q <= '0;
      in_flight_q  <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[IN_FLIGHT-2:0], read};
      in_flight_q  <= in_flight_q + 4'(read) - 4'(pipe_valid_q[IN_FLIGHT-1]);
    end

  always_ff @(posedge clk) begin
    pipe_last_q   <= {pipe_last_q[IN_FLIGHT-2:0], !start_now && beats_left_q == 8'd1};
    pipe_row_q[0] <= read_index[3:2];
    pipe_col_q[0] <= read_index[1:0];
    for (int p = 1; p < IN_FLIGHT; p++) begin
      pipe_row_q[p] <= pipe_row_q[p-1];
      pipe_col_q[p] <= pipe_col_q[p-1];
    end
  end

  always_ff @(posedge clk)
    if (read)
      slot_q <= read_index[6:4];

  always_ff @(posedge clk)
    row_slot <= {4{slot_q}};

  // ==========================================================================
  // Column collectors
  // ==========================================================================

  logic [DRAIN_BITS-1:0] collector [4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic                  collector_clk;
    logic [DRAIN_BITS-1:0] collector_q;
    logic [1:0]            row_q;

    // Each collector keeps its own row select, so that no register drives
    // the selects of all four columns along the drain strip.
    always_ff @(posedge clk)
      if (pipe_valid_q[IN_FLIGHT-3] && pipe_col_q[IN_FLIGHT-3] == 2'(c))
        row_q <= pipe_row_q[IN_FLIGHT-3];

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (pipe_valid_q[IN_FLIGHT-2] && pipe_col_q[IN_FLIGHT-2] == 2'(c)),
      .scan_en   (scan_en),
      .gated_clk (collector_clk)
    );

    always_ff @(posedge collector_clk)
      collector_q <= tile_data[4*row_q + c];

    assign collector[c] = collector_q;
  end

  // ==========================================================================
  // Skid FIFO
  // ==========================================================================

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  write;
  logic [PTR_BITS-1:0]   write_ptr_q;
  logic                  write_wrap_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic                  read_wrap_q;
  logic                  fifo_empty;

  // A status beat enters only with the reader idle and nothing in flight,
  // so it falls between windows.
  assign status_done = status_valid && beats_left_q == '0 && !next_pending_q
                    && in_flight_q == '0 && fifo_count < (PTR_BITS+1)'(DEPTH);
  assign write       = pipe_valid_q[IN_FLIGHT-1] || status_done;
  assign write_entry = status_done ? {1'b1, 1'b1, status_word}
                                   : {1'b0, pipe_last_q[IN_FLIGHT-1], collector[pipe_col_q[IN_FLIGHT-1]]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_ptr_q == PTR_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= write_entry;

    assign entry[e] = entry_q;
  end

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      write_ptr_q  <= '0;
      write_wrap_q <= 1'b0;
    end else if (write) begin
      write_ptr_q  <= write_ptr_q == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      write_wrap_q <= write_wrap_q ^ (write_ptr_q == PTR_BITS'(DEPTH - 1));
    end

  assign fifo_empty = write_ptr_q == read_ptr_q && write_wrap_q == read_wrap_q;
  assign fifo_count = write_wrap_q == read_wrap_q
                    ? (PTR_BITS+1)'(write_ptr_q) - (PTR_BITS+1)'(read_ptr_q)
                    : (PTR_BITS+1)'(DEPTH) + (PTR_BITS+1)'(write_ptr_q) - (PTR_BITS+1)'(read_ptr_q);

  // ==========================================================================
  // Output register
  // ==========================================================================

  // drain_ready reaches only this clock gate. The output register must hold
  // an untaken beat, so it cannot wait for a registered copy of the ready.
  logic out_clk;

  sct_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (drain_ready || !drain_valid || !rst_port_n || !rst_core_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk)
    if (!rst_port_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= rst_core_n && !fifo_empty;

  always_ff @(posedge out_clk)
    if (!rst_core_n) begin
      read_ptr_q  <= '0;
      read_wrap_q <= 1'b0;
    end else if (!fifo_empty) begin
      read_ptr_q  <= read_ptr_q == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
      read_wrap_q <= read_wrap_q ^ (read_ptr_q == PTR_BITS'(DEPTH - 1));
    end

  // The register also loads while idle and in reset, from entries that no
  // reset clears. The read pointer still advances at the edge at which the
  // port stage clears drain_valid, so the control bits are forced low under
  // the same condition as drain_valid and not only with the FIFO empty.
  always_ff @(posedge out_clk) begin
    {drain_status, drain_last} <= rst_port_n && rst_core_n && !fifo_empty
                                ? entry[read_ptr_q][ENTRY_BITS-1 -: 2] : 2'b00;
    drain_data                 <= entry[read_ptr_q][DRAIN_BITS-1:0];
  end

  // ==========================================================================
  // Token admission
  // ==========================================================================

  // Beats of the old window still unread when a token leaves must all be
  // read before the copy, whatever drain_ready does, so they need reserved
  // room in the FIFO as well as time.
  logic [7:0] unread;
  logic       room;

  assign unread            = beats_left_q;
  assign room              = 8'(reserved) + unread <= 8'(DEPTH);
  assign token_ready       = !next_pending_q && unread <= 8'(TOKEN_LEAD) && room;
  assign token_ready_ahead = !next_pending_q && unread <= 8'(TOKEN_LEAD + 2) && room;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic check_enable;

  sct_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .enable (check_enable)
  );

  always_ff @(posedge clk)
    if (check_enable) begin
      assert (!(next_pending_q && wait_q == '0 && beats_left_q != '0))
        else $error("sct_drain: window start finds the previous window unread");
      assert (!(write && fifo_count == (PTR_BITS+1)'(DEPTH)))
        else $error("sct_drain: FIFO overflow");
    end

endmodule
