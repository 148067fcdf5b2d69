// ============================================================================
// reset_four_state_tb.sv: known control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_four_state_tb
  import sct_pkg::*;
;

  localparam real PERIOD_NS    = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 200;

  // ==========================================================================
  // Clock, reset and idle inputs
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD_NS / 2) clk = ~clk;

  logic                   vox_ready;
  logic                   wgt_ready;
  logic                   drain_valid;
  logic [DRAIN_BITS-1:0]  drain_data;
  logic                   drain_last;
  logic                   drain_status;
  logic [SCAN_CHAINS-1:0] scan_out;

  hoya_sct dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vox_valid    (1'b0),
    .vox_ready    (vox_ready),
    .vox_data     ({VOX_BITS{1'b0}}),
    .vox_last     (1'b0),
    .wgt_valid    (1'b0),
    .wgt_ready    (wgt_ready),
    .wgt_data     ({WGT_BITS{1'b0}}),
    .wgt_last     (1'b0),
    .drain_valid  (drain_valid),
    .drain_ready  (1'b1),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_status (drain_status),
    .scan_en      (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Tile control state
  // ==========================================================================

  localparam int TILE_SIGNALS = 14;

  function automatic string tile_name(int signal);
    case (signal)
      0:       return "rst_n_q";
      1:       return "feat_valid_q";
      2:       return "feat_start_q";
      3:       return "wgt_valid_q";
      4:       return "valid_2_q";
      5:       return "valid_3_q";
      6:       return "valid_4_q";
      7:       return "start_2_q";
      8:       return "start_3_q";
      9:       return "start_4_q";
      10:      return "start_5_q";
      11:      return "slot_load_q";
      12:      return "slot_write_q";
      default: return "slot_read_q";
    endcase
  endfunction

  logic [TILE_SIGNALS-1:0] tile_unknown [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_unknown[t] = {
      (^dut.tile[t].u_tile.slot_read_q)  === 1'bx,
      (^dut.tile[t].u_tile.slot_write_q) === 1'bx,
      (^dut.tile[t].u_tile.slot_load_q)  === 1'bx,
      (^dut.tile[t].u_tile.start_5_q)    === 1'bx,
      (^dut.tile[t].u_tile.start_4_q)    === 1'bx,
      (^dut.tile[t].u_tile.start_3_q)    === 1'bx,
      (^dut.tile[t].u_tile.start_2_q)    === 1'bx,
      (^dut.tile[t].u_tile.valid_4_q)    === 1'bx,
      (^dut.tile[t].u_tile.valid_3_q)    === 1'bx,
      (^dut.tile[t].u_tile.valid_2_q)    === 1'bx,
      (^dut.tile[t].u_tile.wgt_valid_q)  === 1'bx,
      (^dut.tile[t].u_tile.feat_start_q) === 1'bx,
      (^dut.tile[t].u_tile.feat_valid_q) === 1'bx,
      (^dut.tile[t].u_tile.rst_n_q)      === 1'bx
    };
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    cycle;
  int    checked  = 0;
  int    failures = 0;
  string first_signal;
  int    first_cycle;
  string reported [$];
  int    unknown_cycles [$];

  // Each signal is reported once, at the first cycle in which it is unknown
  function automatic void known(string name, logic unknown);
    if (cycle == 0)
      checked++;
    if (!unknown)
      return;
    foreach (reported[index])
      if (reported[index] == name) begin
        unknown_cycles[index]++;
        return;
      end
    reported.push_back(name);
    unknown_cycles.push_back(1);
    if (failures == 0) begin
      first_signal = name;
      first_cycle  = cycle;
    end
    failures++;
    $display("FAIL  %-44s unknown from cycle %0d after reset", name, cycle);
  endfunction

  `define KNOWN(signal) known(`"signal`", (^(signal)) === 1'bx);

  task automatic check_outputs();
    `KNOWN(vox_ready)
    `KNOWN(wgt_ready)
    `KNOWN(drain_valid)
    `KNOWN(drain_last)
    `KNOWN(drain_status)
    if (drain_valid === 1'b1)
      `KNOWN(drain_data)
  endtask

  task automatic check_top_state();
    `KNOWN(dut.u_reset.rst_port_n)
    `KNOWN(dut.u_reset.rst_core_n)

    // Voxel stream
    `KNOWN(dut.u_ingest.port_valid_q)
    `KNOWN(dut.u_ingest.port_open_q)
    `KNOWN(dut.u_ingest.held_q)
    `KNOWN(dut.u_ingest.beat_q)
    `KNOWN(dut.u_ingest.voxel_count_q)
    `KNOWN(dut.u_ingest.pending_count_q)
    `KNOWN(dut.u_ingest.pending_mask_q)
    `KNOWN(dut.u_ingest.active_count)
    `KNOWN(dut.u_ingest.active_mask)
    `KNOWN(dut.u_ingest.computing_q)
    `KNOWN(dut.u_ingest.final_q)
    `KNOWN(dut.u_ingest.compute_start)
    `KNOWN(dut.u_ingest.coord_write_even)
    `KNOWN(dut.u_ingest.coord_write_odd)
    `KNOWN(dut.u_ingest.flag_write)
    `KNOWN(dut.u_ingest.error_q)
    `KNOWN(dut.u_ingest.blocks_q)
    `KNOWN(dut.u_ingest.status_valid)

    // Neighbour finder
    `KNOWN(dut.u_finder.state_q)
    `KNOWN(dut.u_finder.start_count_q)
    `KNOWN(dut.u_finder.fetched_a_q)
    `KNOWN(dut.u_finder.fetched_b_q)
    `KNOWN(dut.u_finder.list_valid)
    `KNOWN(dut.u_finder.finder_busy)
    `KNOWN(dut.u_finder.turn_q)
    `KNOWN(dut.u_finder.list_end)
    `KNOWN(dut.u_finder.list_window_first)
    `KNOWN(dut.u_finder.list_window_last)
    `KNOWN(dut.u_finder.u_window.scan_q)
    `KNOWN(dut.u_finder.u_window.collected_q)
    `KNOWN(dut.u_finder.u_window.spare_valid_q)
    `KNOWN(dut.u_finder.u_engine_a.state_q)
    `KNOWN(dut.u_finder.u_engine_a.capture_q)
    `KNOWN(dut.u_finder.u_engine_a.sent_q)
    `KNOWN(dut.u_finder.u_engine_a.read_q)
    `KNOWN(dut.u_finder.u_engine_a.fresh_q)
    `KNOWN(dut.u_finder.u_engine_b.state_q)
    `KNOWN(dut.u_finder.u_engine_b.capture_q)
    `KNOWN(dut.u_finder.u_engine_b.sent_q)
    `KNOWN(dut.u_finder.u_engine_b.read_q)
    `KNOWN(dut.u_finder.u_engine_b.fresh_q)
    `KNOWN(dut.u_finder.u_fifo_a.count_q)
    `KNOWN(dut.u_finder.u_fifo_b.count_q)

    // Sequencer
    `KNOWN(dut.u_sequencer.beat_q)
    `KNOWN(dut.u_sequencer.load_group_q)
    `KNOWN(dut.u_sequencer.load_bank_q)
    `KNOWN(dut.u_sequencer.load_first_q)
    `KNOWN(dut.u_sequencer.load_last_q)
    `KNOWN(dut.u_sequencer.issue_pending_q)
    `KNOWN(dut.u_sequencer.issue_group_q)
    `KNOWN(dut.u_sequencer.issue_bank_q)
    `KNOWN(dut.u_sequencer.issue_first_q)
    `KNOWN(dut.u_sequencer.window_open_q)
    `KNOWN(dut.u_sequencer.window_slots_q)
    `KNOWN(dut.u_sequencer.flushing_q)
    `KNOWN(dut.u_sequencer.closing_q)

    // Broadcast and weight distribution
    `KNOWN(dut.u_broadcast.ram_enable)
    `KNOWN(dut.u_broadcast.ram_write)
    `KNOWN(dut.u_broadcast.valid_0_q)
    `KNOWN(dut.u_broadcast.start_0_q)
    `KNOWN(dut.u_broadcast.valid_1_q)
    `KNOWN(dut.u_broadcast.start_1_q)
    `KNOWN(dut.u_broadcast.valid_2_q)
    `KNOWN(dut.u_broadcast.start_2_q)
    `KNOWN(dut.u_broadcast.row_valid)
    `KNOWN(dut.u_broadcast.row_start)
    `KNOWN(dut.u_weight_dist.valid_q)
    `KNOWN(dut.u_weight_dist.open_q)
    `KNOWN(dut.u_weight_dist.stage_valid_q)
    `KNOWN(dut.u_weight_dist.row_valid)

    // Drain
    `KNOWN(dut.u_drain.next_pending_q)
    `KNOWN(dut.u_drain.wait_q)
    `KNOWN(dut.u_drain.beats_left_q)
    `KNOWN(dut.u_drain.index_q)
    `KNOWN(dut.u_drain.pipe_valid_q)
    `KNOWN(dut.u_drain.in_flight_q)
    `KNOWN(dut.u_drain.write_ptr_q)
    `KNOWN(dut.u_drain.write_wrap_q)
    `KNOWN(dut.u_drain.read_ptr_q)
    `KNOWN(dut.u_drain.read_wrap_q)
  endtask

  task automatic check_tile_state();
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < TILE_SIGNALS; s++)
        known($sformatf("dut.tile[%0d].u_tile.%s", t, tile_name(s)), tile_unknown[t][s]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // rst_n changes and signals are sampled at the falling edge. Cycle 0 is
  // the one that follows the first edge at which rst_n is sampled high.
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("reset four state: rst_n low for %0d edges from time zero, then high", RESET_CYCLES);

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      check_top_state();
      check_tile_state();
    end

    foreach (reported[index])
      $display("      %-44s unknown in %0d of %0d cycles", reported[index], unknown_cycles[index], CHECK_CYCLES);
    $display("checked %0d signals in each of %0d cycles after reset, drain_data only while drain_valid is high",
             checked, CHECK_CYCLES);
    if (failures == 0)
      $display("RESET FOUR STATE PASS");
    else
      $display("RESET FOUR STATE FAIL  first %s in cycle %0d, %0d signals unknown", first_signal, first_cycle, failures);
    $finish;
  end

endmodule
