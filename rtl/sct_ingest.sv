// ============================================================================
// sct_ingest.sv: voxel stream parser and block loader
// ============================================================================

module sct_ingest
  import sct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_port_n,
  input  logic                    rst_core_n,
  input  logic                    scan_en,

  input  logic                    vox_valid,
  output logic                    vox_ready,
  input  logic [VOX_BITS-1:0]     vox_data,
  input  logic                    vox_last,

  output logic                    feat_write,
  output logic [1:0]              feat_write_ram,
  output logic [7:0]              feat_write_addr,
  output logic [2*VOX_BITS-1:0]   feat_write_data,

  output logic                    coord_write_even,
  output logic                    coord_write_odd,
  output logic [7:0]              coord_write_addr,
  output logic [COORD_BITS-1:0]   coord_write_data,

  output logic                    flag_write,
  output logic [ADDR_BITS-1:0]    flag_addr,
  output logic                    flag_value,

  output logic                    compute_start,
  output logic [COUNT_BITS-1:0]   active_count,
  output logic [OFFSETS-1:0]      active_mask,
  input  logic                    compute_done,
  input  logic                    wgt_framing_error,

  output logic                    status_valid,
  output logic [DRAIN_BITS-1:0]   status_word,
  input  logic                    status_done
);

  localparam logic [3:0] TYPE_VOXEL  = 4'd1;
  localparam logic [3:0] TYPE_MASK   = 4'd2;
  localparam logic [3:0] TYPE_SIZE   = 4'd3;
  localparam logic [3:0] TYPE_STATUS = 4'd4;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                 port_valid_q;
  logic                 port_open_q;
  logic                 port_last_q;
  logic [VOX_BITS-1:0]  port_data_q;
  logic                 port_clk;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      port_valid_q <= 1'b0;
      port_open_q  <= 1'b0;
    end else begin
      port_valid_q <= vox_valid;
      port_open_q  <= vox_ready;
    end

  // The beat register loads only while the port is open, so a beat that
  // has to wait for the status slot stays in it.
  sct_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (vox_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= vox_data;
    port_last_q <= vox_last;
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic                   held_q;
  logic [2:0]             beat_q;
  logic [COUNT_BITS-1:0]  voxel_count_q;
  logic                   computing_q;
  logic [COUNT_BITS-1:0]  pending_count_q;
  logic [OFFSETS-1:0]     pending_mask_q;

  logic                   beat_valid;
  logic [3:0]             beat_type;
  logic                   first_beat;
  logic                   is_voxel;
  logic                   is_mask;
  logic                   is_size;
  logic                   is_status;
  logic                   is_unknown;
  logic                   stall;
  logic                   take;
  logic                   expect_last;
  logic                   block_first;
  logic                   block_final;
  logic [15:0]            size_value;
  logic                   size_bad;
  logic                   mask_bad;

  assign beat_valid  = (port_valid_q && port_open_q) || held_q;
  assign beat_type   = port_data_q[127:124];
  assign first_beat  = beat_q == 3'd0;
  assign is_voxel    = first_beat && beat_type == TYPE_VOXEL;
  assign is_mask     = first_beat && beat_type == TYPE_MASK;
  assign is_size     = first_beat && beat_type == TYPE_SIZE;
  assign is_status   = first_beat && beat_type == TYPE_STATUS;
  assign is_unknown  = first_beat && !(is_voxel || is_mask || is_size || is_status);
  assign stall       = is_status && status_valid;
  assign take        = beat_valid && !stall;
  assign expect_last = (first_beat && !is_voxel) || beat_q == 3'd4;
  assign block_first = is_voxel && voxel_count_q == '0;
  assign block_final = beat_q == 3'd4 && voxel_count_q + 1'b1 == active_count;
  assign size_value  = port_data_q[15:0];
  assign size_bad    = size_value == 16'd0 || size_value > 16'(MAX_VOXELS);
  assign mask_bad    = port_data_q[OFFSETS-1:0] == '0;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      held_q        <= 1'b0;
      beat_q        <= 3'd0;
      voxel_count_q <= '0;
    end else begin
      held_q <= beat_valid && stall;
      if (take) begin
        if (is_voxel || (!first_beat && beat_q != 3'd4))
          beat_q <= beat_q + 3'd1;
        else
          beat_q <= 3'd0;
        if (beat_q == 3'd4)
          voxel_count_q <= block_final ? '0 : voxel_count_q + 1'b1;
      end
    end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      pending_count_q <= COUNT_BITS'(MAX_VOXELS);
      pending_mask_q  <= '1;
      active_count    <= COUNT_BITS'(MAX_VOXELS);
      active_mask     <= '1;
    end else if (take) begin
      if (is_size && !size_bad)
        pending_count_q <= size_value[COUNT_BITS-1:0];
      if (is_mask && !mask_bad)
        pending_mask_q <= port_data_q[OFFSETS-1:0];
      if (block_first) begin
        active_count <= pending_count_q;
        active_mask  <= pending_mask_q;
      end
    end

  // ==========================================================================
  // Block phase
  // ==========================================================================

  logic final_q;

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      computing_q   <= 1'b0;
      final_q       <= 1'b0;
      compute_start <= 1'b0;
    end else begin
      final_q       <= take && block_final;
      compute_start <= final_q;
      if (take && block_final)
        computing_q <= 1'b1;
      else if (compute_done)
        computing_q <= 1'b0;
    end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // vox_ready is decided one edge ahead, before the beat that may be accepted
  // at this edge is seen. The port closes behind a beat that would end the
  // block, or that could be a status request finding the status slot busy.
  logic [2:0]            beat_next;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] active_count_next;
  logic                  final_next;
  logic                  status_busy_next;
  logic                  ready_next;

  always_comb begin
    beat_next         = beat_q;
    count_next        = voxel_count_q;
    active_count_next = active_count;
    if (take) begin
      if (is_voxel || (!first_beat && beat_q != 3'd4))
        beat_next = beat_q + 3'd1;
      else
        beat_next = 3'd0;
      if (beat_q == 3'd4)
        count_next = block_final ? '0 : voxel_count_q + 1'b1;
      if (block_first)
        active_count_next = pending_count_q;
    end
  end

  assign final_next       = beat_next == 3'd4 && count_next + 1'b1 == active_count_next;
  assign status_busy_next = (status_valid && !status_done) || (take && is_status);
  assign ready_next       = !computing_q
                         && !(take && block_final)
                         && !(beat_valid && stall)
                         && !(vox_ready && final_next)
                         && !(vox_ready && status_busy_next && beat_next == 3'd0);

  always_ff @(posedge clk)
    if (!rst_port_n)
      vox_ready <= 1'b0;
    else
      vox_ready <= rst_core_n && ready_next;

  // ==========================================================================
  // Feature write buffer
  // ==========================================================================

  // Beats 1 and 3 fill the low half and beats 2 and 4 the high half, and
  // the word is written from the buffer with the address registered beside it.
  logic                low_clk;
  logic                high_clk;
  logic                load_low;
  logic                load_high;
  logic [VOX_BITS-1:0] write_low_q;
  logic [VOX_BITS-1:0] write_high_q;

  assign load_low  = take && beat_q[0];
  assign load_high = take && !first_beat && !beat_q[0];

  sct_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (load_low),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  sct_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk)
    write_low_q <= port_data_q;

  always_ff @(posedge high_clk)
    write_high_q <= port_data_q;

  assign feat_write      = load_high;
  assign feat_write_data = {write_high_q, write_low_q};
  assign feat_write_ram  = voxel_count_q[8:7];
  assign feat_write_addr = {voxel_count_q[6:0], beat_q == 3'd4};

  // ==========================================================================
  // Coordinate and flag writes
  // ==========================================================================

  logic header;
  logic coord_clk;

  assign header = take && is_voxel;

  sct_clock_gate u_coord_gate (
    .clk       (clk),
    .enable    (header),
    .scan_en   (scan_en),
    .gated_clk (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    coord_write_addr <= voxel_count_q[8:1];
    coord_write_data <= port_data_q[COORD_BITS-1:0];
    flag_addr        <= voxel_count_q[ADDR_BITS-1:0];
    flag_value       <= port_data_q[32];
  end

  always_ff @(posedge clk)
    if (!rst_core_n) begin
      coord_write_even <= 1'b0;
      coord_write_odd  <= 1'b0;
      flag_write       <= 1'b0;
    end else begin
      coord_write_even <= header && !voxel_count_q[0];
      coord_write_odd  <= header && voxel_count_q[0];
      flag_write       <= header;
    end

  // ==========================================================================
  // Errors and block count
  // ==========================================================================

  logic [4:0]  error_q;
  logic [4:0]  error_new;
  logic [15:0] blocks_q;
  logic        snapshot;

  assign snapshot  = take && is_status;
  assign error_new = {wgt_framing_error,
                      take && port_last_q != expect_last,
                      take && is_unknown,
                      take && is_mask && mask_bad,
                      take && is_size && size_bad};

  // A status request reports the errors recorded before it and clears them
  always_ff @(posedge clk)
    if (!rst_core_n) begin
      error_q  <= '0;
      blocks_q <= '0;
    end else begin
      error_q <= (snapshot ? 5'd0 : error_q) | error_new;
      if (compute_done)
        blocks_q <= blocks_q + 16'd1;
    end

  // ==========================================================================
  // Status word
  // ==========================================================================

  logic        status_clk;
  logic [9:0]  status_active_count;
  logic [9:0]  status_pending_count;
  logic [26:0] status_active_mask;
  logic [26:0] status_pending_mask;
  logic [4:0]  status_error;
  logic [15:0] status_blocks;

  sct_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (snapshot),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_active_count  <= active_count;
    status_pending_count <= pending_count_q;
    status_active_mask   <= active_mask;
    status_pending_mask  <= pending_mask_q;
    status_error         <= error_q;
    status_blocks        <= blocks_q;
  end

  always_ff @(posedge clk)
    if (!rst_core_n)
      status_valid <= 1'b0;
    else if (snapshot)
      status_valid <= 1'b1;
    else if (status_done)
      status_valid <= 1'b0;

  assign status_word = {status_blocks,
                        11'd0, status_error,
                        5'd0, status_pending_mask,
                        5'd0, status_active_mask,
                        6'd0, status_pending_count,
                        6'd0, status_active_count};

endmodule
