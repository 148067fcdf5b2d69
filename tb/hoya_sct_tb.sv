// ============================================================================
// hoya_sct_tb.sv: self-checking testbench of the convolution engine
// ============================================================================

`timescale 1ns/1ps

module hoya_sct_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int          VOX_DEPTH     = 8192;
  localparam int          EXP_DEPTH     = 8192;
  localparam int          HDR_WORDS     = 64;
  localparam int          BLOCK_BASE    = 8;
  localparam int          BLOCK_WORDS   = 8;
  localparam int          MAX_BLOCKS    = 7;
  localparam int          MAX_WINDOWS   = 64;
  localparam int          OFFSETS       = 27;
  localparam int          OFFSET_BEATS  = 64;
  localparam int          SET_BEATS     = 8;
  localparam int          WGT_ROWS      = OFFSETS * OFFSET_BEATS;
  localparam int          RESET_CYCLES  = 16;
  localparam int          GATED_CHAINS  = 192;
  localparam int          STALL_CYCLES  = 20;
  localparam int          SWEEP_PASSES  = 8;
  localparam int          IDLE_CYCLES   = 64;
  localparam int          HANG_CYCLES   = 2000;
  localparam int          MISS_LIMIT    = 16;
  localparam longint      RUN_CYCLES    = 1000000;
  localparam logic [31:0] NO_FLIP       = 32'hFFFF_FFFF;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  real          period_ns;
  logic         clk;
  logic         rst_n;

  logic         vox_valid;
  logic         vox_ready;
  logic [127:0] vox_data;
  logic         vox_last;
  logic         wgt_valid;
  logic         wgt_ready;
  logic [511:0] wgt_data;
  logic         wgt_last;
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;
  logic         drain_last;
  logic         drain_status;
  logic         scan_en;
  logic [215:0] scan_in;
  logic [215:0] scan_out;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  hoya_sct dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vox_valid    (vox_valid),
    .vox_ready    (vox_ready),
    .vox_data     (vox_data),
    .vox_last     (vox_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_status (drain_status),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [131:0] vox_mem    [0:VOX_DEPTH-1];
  logic [131:0] exp_mem    [0:EXP_DEPTH-1];
  logic [129:0] result_mem [0:EXP_DEPTH-1];
  logic [127:0] status_mem [0:EXP_DEPTH-1];
  int           result_left[0:EXP_DEPTH-1];
  logic [31:0]  header     [0:HDR_WORDS-1];
  logic [511:0] weight_mem [0:WGT_ROWS-1];

  string        case_name;
  int           vox_count;
  int           result_count;
  int           status_count;
  int           block_count;
  int           weight_total;
  int           weight_table;

  int           block_windows    [MAX_BLOCKS];
  int           block_pairs      [MAX_BLOCKS];
  int           block_first_beat [MAX_BLOCKS];
  int           block_last_beat  [MAX_BLOCKS];
  int           block_flip       [MAX_BLOCKS];
  int           block_offsets    [MAX_BLOCKS];
  int           block_wgt_base   [MAX_BLOCKS];
  int           block_wgt_beats  [MAX_BLOCKS];
  int           block_offset_list[MAX_BLOCKS][OFFSETS];

  // ==========================================================================
  // Run state
  // ==========================================================================
  longint       cycle;
  int           low_edges;
  int           high_edges;
  bit           armed;
  bit           case_active;
  int           hang_count;
  int           misses;

  int           vox_sent;
  int           wgt_sent;
  int           result_seen;
  int           status_seen;
  int           window_beat;
  int           window_seen;
  int           vox_blocks_loaded;
  bit           vox_reload;
  bit           wgt_reload;

  longint       first_vox_cycle [MAX_BLOCKS];
  longint       first_wgt_cycle [MAX_BLOCKS];
  longint       last_wgt_cycle  [MAX_BLOCKS];

  // traffic shape
  int           vox_gap_pct;
  int           wgt_gap_pct;
  int           drain_ready_pct;
  bit           stall_near_end;
  int           stall_left;

  // drain stall sweep, one plan a window
  int           plan_count;
  int           plan_stall_beat  [MAX_WINDOWS];
  int           plan_stall_length[MAX_WINDOWS];
  int           plan_gap_beat    [MAX_WINDOWS];
  int           plan_gap_length  [MAX_WINDOWS];
  int           stall_next;
  int           gap_next;
  int           gap_left;

  // previous edge, for the drain hold check
  bit           held_valid;
  logic [127:0] held_data;
  logic         held_last;
  logic         held_status;

  // drain at the last reset: case, beats before edge e, beats at e and e+1
  string        reset_case;
  int           reset_results;
  int           reset_taken;

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  // A private xorshift generator keeps every run repeatable from its seed,
  // whatever the simulator does with the seeds of $urandom.
  longint unsigned random_state;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  // ==========================================================================
  // Failure
  // ==========================================================================
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", case_name, message, cycle);
    $error("%s", message);
    $finish;
  endtask

  // A miss is printed and the run goes on, so that one run lists every case
  // that misses. The run still ends in a failure.
  task automatic miss(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", case_name, message, cycle);
    misses++;
    if (misses >= MISS_LIMIT)
      fail($sformatf("%0d misses", misses));
  endtask

  // ==========================================================================
  // Weight stream
  // ==========================================================================
  function automatic int weight_block(input int index);
    for (int b = 0; b < block_count; b++)
      if (index < block_wgt_base[b] + block_wgt_beats[b])
        return b;
    return block_count;
  endfunction

  function automatic logic [512:0] weight_beat(input int index);
    int   b;
    int   local_beat;
    int   window_beats;
    int   position;
    int   k;
    logic last;
    b = weight_block(index);
    if (b >= block_count)
      return '0;
    local_beat   = index - block_wgt_base[b];
    window_beats = block_offsets[b] * OFFSET_BEATS;
    position     = local_beat % window_beats;
    k            = block_offset_list[b][position / OFFSET_BEATS];
    last         = (position == window_beats - 1);
    if (local_beat == block_flip[b])
      last = !last;
    return {last, weight_mem[k * OFFSET_BEATS + position % OFFSET_BEATS]};
  endfunction

  // ==========================================================================
  // Status word check
  // ==========================================================================
  function automatic string field(input string name, input logic [127:0] got,
                                  input logic [127:0] want, input int high, input int low);
    logic [127:0] mask;
    mask = ((128'd1 << (high - low + 1)) - 128'd1) << low;
    if ((got & mask) == (want & mask))
      return "";
    if (high - low + 1 == OFFSETS)
      return $sformatf(" %s got 0x%07h expected 0x%07h;", name, (got & mask) >> low, (want & mask) >> low);
    return $sformatf(" %s got %0d expected %0d;", name, (got & mask) >> low, (want & mask) >> low);
  endfunction

  task automatic check_status(input logic [127:0] got, input logic last, input logic [127:0] want);
    string        diff;
    logic [127:0] named;
    named = {16'hFFFF, 11'd0, 5'h1F, 5'd0, 27'h7FF_FFFF, 5'd0, 27'h7FF_FFFF, 6'd0, 10'h3FF, 6'd0, 10'h3FF};
    diff  = "";
    diff  = {diff, field("active voxel count", got, want, 9, 0)};
    diff  = {diff, field("pending voxel count", got, want, 25, 16)};
    diff  = {diff, field("active offset mask", got, want, 58, 32)};
    diff  = {diff, field("pending offset mask", got, want, 90, 64)};
    diff  = {diff, field("size error", got, want, 96, 96)};
    diff  = {diff, field("mask error", got, want, 97, 97)};
    diff  = {diff, field("type error", got, want, 98, 98)};
    diff  = {diff, field("voxel framing error", got, want, 99, 99)};
    diff  = {diff, field("weight framing error", got, want, 100, 100)};
    diff  = {diff, field("blocks completed", got, want, 127, 112)};
    if ((got & ~named) != 128'd0)
      diff = {diff, $sformatf(" unnamed bits set %032h;", got & ~named)};
    if (!last)
      diff = {diff, " drain_last low;"};
    if (diff != "")
      fail($sformatf("status word %0d:%s", status_seen, diff));
  endtask

  // ==========================================================================
  // Result beat check
  // ==========================================================================
  task automatic check_result(input logic [127:0] got, input logic last);
    logic [129:0] want;
    string        diff;
    want = result_mem[result_seen];
    diff = "";

    // Sums of a block whose coordinates are out of order are undefined, so
    // only the beat count and drain_last are checked there.
    for (int lane = 0; lane < 4; lane++)
      if (want[129] && got[32*lane +: 32] !== want[32*lane +: 32])
        diff = {diff, $sformatf(" channel %0d got %0d expected %0d;", 4 * (window_beat % 16) + lane,
                                $signed(got[32*lane +: 32]), $signed(want[32*lane +: 32]))};
    if (last !== want[128])
      diff = {diff, $sformatf(" drain_last got %0b expected %0b;", last, want[128])};
    if (diff != "")
      fail($sformatf("result beat %0d (window %0d, slot %0d, tile %0d):%s", result_seen, window_seen,
                     window_beat / 16, window_beat % 16, diff));
  endtask

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================
  always @(posedge clk) begin
    bit           quiet;
    bit           vox_fire;
    bit           wgt_fire;
    bit           drain_fire;
    bit           hold_checked;
    int           b;
    logic [512:0] beat;

    cycle++;
    if (cycle > RUN_CYCLES)
      fail("run watchdog expired");

    // reset window
    if (!rst_n) begin
      low_edges++;
      hold_checked = (high_edges >= 4);
      high_edges = 0;
    end else begin
      hold_checked = (high_edges >= 4);
      if (high_edges < 1000)
        high_edges++;
      low_edges = 0;
    end
    if (low_edges >= 3)
      armed = 1'b1;
    quiet = (low_edges >= 3) || (low_edges == 0 && high_edges <= 3);

    // transfers
    vox_fire   = vox_valid && vox_ready;
    wgt_fire   = wgt_valid && wgt_ready;
    drain_fire = drain_valid && drain_ready;
    if (armed && quiet && (vox_fire || wgt_fire || drain_fire))
      fail($sformatf("transfer in the reset window (vox %0b, wgt %0b, drain %0b, rst_n low for %0d edges, high for %0d)",
                     vox_fire, wgt_fire, drain_fire, low_edges, high_edges));

    // drain hold while not ready
    if (armed && held_valid && hold_checked && !quiet) begin
      if (!drain_valid)
        fail("drain_valid dropped before its beat was taken");
      if (drain_data !== held_data || drain_last !== held_last || drain_status !== held_status)
        fail($sformatf("drain beat changed while not taken: %032h/%0b/%0b to %032h/%0b/%0b", held_data,
                       held_last, held_status, drain_data, drain_last, drain_status));
    end
    held_valid  = drain_valid && !drain_ready;
    held_data   = drain_data;
    held_last   = drain_last;
    held_status = drain_status;

    // Drain flags low while not valid, judged from edge e+1 of the first
    // reset on, since the port's state is undefined before it.
    if (armed && !drain_valid && (drain_last || drain_status)) begin
      if (low_edges >= 2)
        miss($sformatf("drain_last %0b, drain_status %0b, drain_valid low after edge e+%0d of a reset %s",
                       drain_last, drain_status, low_edges - 2,
                       reset_case == "none" ? "with no case running"
                                            : $sformatf("at %s result beat %0d", reset_case, reset_results)));
      else
        miss($sformatf("drain_last %0b, drain_status %0b, drain_valid low (rst_n low for %0d edges, high for %0d)",
                       drain_last, drain_status, low_edges, high_edges));
    end
    if (low_edges == 1) begin
      reset_case    = case_name;
      reset_results = result_seen;
    end

    // voxel stream accounting
    if (vox_fire && !vox_reload && vox_sent < vox_count) begin
      if (vox_blocks_loaded > 0) begin
        b = vox_blocks_loaded - 1;
        if (wgt_sent < block_wgt_base[b] + block_wgt_beats[b])
          fail($sformatf("voxel beat %0d taken in the compute phase of block %0d (weight beat %0d of %0d)",
                         vox_sent, b, wgt_sent - block_wgt_base[b], block_wgt_beats[b]));
      end
      if (vox_blocks_loaded < block_count && vox_sent == block_first_beat[vox_blocks_loaded])
        first_vox_cycle[vox_blocks_loaded] = cycle;
      if (vox_blocks_loaded < block_count && vox_sent == block_last_beat[vox_blocks_loaded])
        vox_blocks_loaded++;
      vox_sent++;
    end

    // weight stream accounting
    if (wgt_fire && !wgt_reload && wgt_sent < weight_total) begin
      b = weight_block(wgt_sent);
      if (b >= vox_blocks_loaded)
        fail($sformatf("weight beat %0d of block %0d taken before the block was loaded", wgt_sent - block_wgt_base[b], b));
      if (wgt_sent == block_wgt_base[b])
        first_wgt_cycle[b] = cycle;
      if (stall_next < plan_count && wgt_sent == plan_stall_beat[stall_next]) begin
        stall_left = plan_stall_length[stall_next];
        stall_next++;
      end
      last_wgt_cycle[b] = cycle;
      wgt_sent++;
    end

    // drain checker
    if (drain_fire && armed && case_active) begin
      if (drain_status) begin
        if (window_beat != 0)
          fail($sformatf("status beat inside window %0d after %0d result beats", window_seen, window_beat));
        if (status_seen >= status_count)
          fail($sformatf("unexpected status beat %032h", drain_data));
        check_status(drain_data, drain_last, status_mem[status_seen]);
        status_seen++;
      end else begin
        if (result_seen >= result_count)
          fail($sformatf("unexpected result beat %032h", drain_data));
        check_result(drain_data, drain_last);
        if (stall_near_end && result_left[result_seen] == 1 + window_seen % 4)
          stall_left = STALL_CYCLES;
        if (result_mem[result_seen][128]) begin
          window_beat = 0;
          window_seen++;
        end else begin
          window_beat++;
        end
        result_seen++;
      end
    end else if (drain_fire && armed) begin
      fail($sformatf("drain beat %032h with no case loaded", drain_data));
    end
    if (low_edges == 2)
      reset_taken = result_seen - reset_results;

    // progress watchdog
    if (case_active && !quiet && !case_done()) begin
      if (vox_fire || wgt_fire || drain_fire)
        hang_count = 0;
      else
        hang_count++;
      if (hang_count > HANG_CYCLES)
        fail($sformatf("no transfer for %0d cycles: voxel %0d/%0d, weight %0d/%0d, result %0d/%0d, status %0d/%0d",
                       HANG_CYCLES, vox_sent, vox_count, wgt_sent, weight_total, result_seen, result_count,
                       status_seen, status_count));
    end else begin
      hang_count = 0;
    end

    // next voxel beat
    if (vox_reload || !vox_valid || vox_ready) begin
      vox_reload = 1'b0;
      if (vox_sent < vox_count && random_below(100) >= vox_gap_pct) begin
        vox_valid <= 1'b1;
        vox_data  <= vox_mem[vox_sent][127:0];
        vox_last  <= vox_mem[vox_sent][128];
      end else begin
        vox_valid <= 1'b0;
      end
    end

    // next weight beat
    if (wgt_reload || !wgt_valid || wgt_ready) begin
      wgt_reload = 1'b0;
      if (gap_next < plan_count && wgt_sent == plan_gap_beat[gap_next]) begin
        gap_left = plan_gap_length[gap_next];
        gap_next++;
      end
      if (gap_left > 0) begin
        gap_left--;
        wgt_valid <= 1'b0;
      end else if (wgt_sent < weight_total && random_below(100) >= wgt_gap_pct) begin
        beat = weight_beat(wgt_sent);
        wgt_valid <= 1'b1;
        wgt_data  <= beat[511:0];
        wgt_last  <= beat[512];
      end else begin
        wgt_valid <= 1'b0;
      end
    end

    // drain acceptance
    if (stall_left > 0) begin
      stall_left--;
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= (random_below(100) < drain_ready_pct);
    end
  end

  function automatic bit case_done();
    return vox_sent == vox_count && wgt_sent == weight_total &&
           result_seen == result_count && status_seen == status_count;
  endfunction

  // ==========================================================================
  // Scan outputs
  // ==========================================================================
  // The tile chains leave through an AND with scan_en. In RTL the tiles drive
  // their chain ends low, so only a gate-level tile shows a missing gate.
  always @(negedge clk)
    if (!scan_en && scan_out[GATED_CHAINS-1:0] !== '0)
      fail($sformatf("scan_out[%0d:0] is %h while scan_en is low", GATED_CHAINS - 1,
                     scan_out[GATED_CHAINS-1:0]));

  // ==========================================================================
  // Case loading
  // ==========================================================================
  task automatic load_case(input string name);
    int base;
    int results;
    int statuses;

    case_name = name;
    for (int i = 0; i < HDR_WORDS; i++)
      header[i] = '0;
    $readmemh({"tests/cases/", name, ".hdr.hex"}, header);
    vox_count    = header[0];
    result_count = header[1];
    status_count = header[2];
    block_count  = header[3];
    weight_table = header[4];
    if (vox_count == 0 || vox_count > VOX_DEPTH || result_count + status_count > EXP_DEPTH ||
        block_count > MAX_BLOCKS)
      fail($sformatf("header of case %s unreadable or too large", name));
    $readmemh({"tests/cases/", name, ".vox.hex"}, vox_mem, 0, vox_count - 1);
    $readmemh({"tests/cases/", name, ".exp.hex"}, exp_mem, 0, result_count + status_count - 1);
    $readmemh($sformatf("tests/cases/weights%0d.hex", weight_table), weight_mem);

    // blocks and their weight sequences
    weight_total = 0;
    for (int b = 0; b < block_count; b++) begin
      base                = BLOCK_BASE + BLOCK_WORDS * b;
      block_windows[b]    = header[base + 0];
      block_pairs[b]      = header[base + 2];
      block_first_beat[b] = header[base + 4];
      block_last_beat[b]  = header[base + 5];
      block_flip[b]       = (header[base + 6] == NO_FLIP) ? -1 : int'(header[base + 6]);
      block_offsets[b]    = 0;
      for (int k = 0; k < OFFSETS; k++)
        if (header[base + 1][k]) begin
          block_offset_list[b][block_offsets[b]] = k;
          block_offsets[b]++;
        end
      if (block_offsets[b] == 0)
        fail($sformatf("block %0d of case %s has an empty mask", b, name));
      block_wgt_base[b]  = weight_total;
      block_wgt_beats[b] = block_windows[b] * block_offsets[b] * OFFSET_BEATS;
      weight_total       += block_wgt_beats[b];
      first_vox_cycle[b] = 0;
      first_wgt_cycle[b] = 0;
      last_wgt_cycle[b]  = 0;
    end

    // expected drain, split into results and status words
    results  = 0;
    statuses = 0;
    for (int i = 0; i < result_count + status_count; i++) begin
      if (exp_mem[i][129]) begin
        status_mem[statuses] = exp_mem[i][127:0];
        statuses++;
      end else begin
        result_mem[results] = {exp_mem[i][130], exp_mem[i][128:0]};
        results++;
      end
    end
    if (results != result_count || statuses != status_count)
      fail($sformatf("expected drain of case %s does not match its header", name));
    for (int i = result_count - 1; i >= 0; i--)
      result_left[i] = (result_mem[i][128] || i == result_count - 1) ? 0 : result_left[i + 1] + 1;

    // restart the senders and the checker
    vox_sent          = 0;
    wgt_sent          = 0;
    result_seen       = 0;
    status_seen       = 0;
    window_beat       = 0;
    window_seen       = 0;
    vox_blocks_loaded = 0;
    vox_reload        = 1'b1;
    wgt_reload        = 1'b1;
    stall_left        = 0;
    plan_count        = 0;
    stall_next        = 0;
    gap_next          = 0;
    gap_left          = 0;
    case_active       = 1'b1;
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Assert the reset for exactly the minimum length. The new case is loaded
  // after edge e+1, so beats taken at edges e and e+1 are still checked
  // against the interrupted case.
  task automatic start_case(input string name);
    rst_n = 1'b0;
    repeat (3)
      @(negedge clk);
    case_active = 1'b0;
    load_case(name);
    repeat (RESET_CYCLES - 3)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_case();
    longint limit;
    limit = cycle + 8 * (longint'(vox_count) + longint'(weight_total) + longint'(result_count)) + 20000;
    while (!case_done()) begin
      @(negedge clk);
      if (cycle > limit)
        fail("case watchdog expired");
    end
    repeat (IDLE_CYCLES)
      @(negedge clk);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case();
  endtask

  // A window's results are copied for the drain while the next window's
  // first weight sets load, and the copy must wait for room whatever
  // drain_ready does. Every window after the first gets a drain stall of 8
  // to 40 cycles that begins between 24 beats before and 7 beats after its
  // first weight beat, and a weight gap of 1 to 3 cycles inside its first
  // set. Across the passes the stalls leave the drain short of room at every
  // beat of that set, and the gaps shift the set's beats against the cycles
  // in which the engine decides wgt_ready.
  task automatic plan_sweep(input int pass);
    int window_beats;
    int start;
    int step;
    step = 0;
    for (int b = 0; b < block_count; b++)
      step += block_windows[b] - 1;
    step *= pass;

    for (int b = 0; b < block_count; b++) begin
      window_beats = block_offsets[b] * OFFSET_BEATS;
      for (int w = 1; w < block_windows[b] && plan_count < MAX_WINDOWS; w++) begin
        start                         = block_wgt_base[b] + w * window_beats;
        plan_stall_beat[plan_count]   = start - 24 + (step * 5) % 32;
        plan_stall_length[plan_count] = 8 + (step * 7) % 33;
        plan_gap_beat[plan_count]     = start + 1 + step % 7;
        plan_gap_length[plan_count]   = 1 + (step / 7) % 3;
        plan_count++;
        step++;
      end
    end
  endtask

  task automatic sweep_case(input string name, input int pass);
    start_case(name);
    plan_sweep(pass);
    finish_case();
  endtask

  task automatic wait_voxel(input int count);
    do
      @(negedge clk);
    while (vox_sent < count);
  endtask

  task automatic wait_weight(input int count);
    do
      @(negedge clk);
    while (wgt_sent < count);
  endtask

  task automatic wait_result(input int count);
    do
      @(negedge clk);
    while (result_seen < count);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  longint compute_cycles;
  longint block_cycles;
  longint weight_beats;
  longint pairs;

  task automatic add_figures();
    for (int b = 0; b < block_count; b++)
      if (block_wgt_beats[b] > 0) begin
        compute_cycles += last_wgt_cycle[b] - first_wgt_cycle[b] + 1;
        block_cycles   += last_wgt_cycle[b] - first_vox_cycle[b] + 1;
        weight_beats   += longint'(block_wgt_beats[b]);
        pairs          += longint'(block_pairs[b]);
      end
  endtask

  task automatic clear_figures();
    compute_cycles = 0;
    block_cycles   = 0;
    weight_beats   = 0;
    pairs          = 0;
  endtask

  task automatic print_figure(input string name, input longint cycles);
    if (pairs == 0)
      fail($sformatf("figure %s has no neighbour pairs", name));
    $display("FIGURE %s %0.4f", name, real'(cycles) / real'(pairs));
  endtask

  // Full residency with two or more offsets and drain_ready high must take
  // one weight beat every cycle from a block's first weight beat to its last.
  task automatic check_full_rate();
    for (int b = 0; b < block_count; b++)
      if (block_offsets[b] < 2)
        fail($sformatf("block %0d has %0d active offset, too few for the full rate", b, block_offsets[b]));
    if (weight_beats != longint'(SET_BEATS) * pairs)
      fail($sformatf("case is not at full residency: %0d weight beats for %0d pairs", weight_beats, pairs));
    $display("SPAN %s %0d cycles for %0d weight beats", case_name, compute_cycles, weight_beats);
    if (compute_cycles != weight_beats)
      miss($sformatf("full residency: %0d weight beats took %0d cycles from first to last, %0.4f cycles a pair",
                     weight_beats, compute_cycles, real'(compute_cycles) / real'(pairs)));
  endtask

  task automatic run_full_rate(input string name);
    clear_figures();
    run_case(name);
    add_figures();
    check_full_rate();
  endtask

  // ==========================================================================
  // Coordinate range edges
  // ==========================================================================
  // Each block has outputs whose neighbour at one active offset lies outside
  // the coordinate range. The progress watchdog ends the run if one stops.
  task automatic run_edges();
    run_case("edge_x_low");
    run_case("edge_y_low");
    run_case("edge_z_low");
    run_case("edge_x_high");
  endtask

  // ==========================================================================
  // Finder bounds
  // ==========================================================================
  // In last_four_4_13 one slot of a list stays open after every other slot
  // has settled, and the progress watchdog ends the run if the list stops.
  // The shared cases give engine 1's first list, which has the least time
  // at full residency, and engine 0's second long searches at once, so a
  // slower search shows as a missed weight beat. In shared_4_22_over the
  // two searches together take longer than the weights of the first window
  // leave, so an engine that starts the second window only after the other
  // has ended the first misses weight beats. The slow cases do the same at
  // two, three and five offsets, with engine 1's first list searching for
  // 63 to 65 cycles and the later lists of both engines spread as well. In
  // held_low_4_13 the reads of slots 0 to 4 land below the low bound that
  // slot 5 already has, so engine 1's first list misses the full rate where
  // that bound can fall back.
  task automatic run_finder_bounds();
    run_case("last_four_4_13");
    run_full_rate("shared_4_22");
    run_full_rate("shared_4_22_edge");
    run_full_rate("shared_4_22_over");
    run_full_rate("slow_4_22");
    run_full_rate("slow_4_13_22");
    run_full_rate("slow_4_10_13_16_22");
    run_full_rate("held_low_4_13");
  endtask

  // ==========================================================================
  // Reset sweeps
  // ==========================================================================
  // Every iteration interrupts one short case and then runs the other in
  // full, so a result left over from the interrupted case cannot match.
  task automatic reset_sweep(input string stream, input int first, input int count, input int randoms);
    string interrupted;
    string following;
    string target;
    int    point;
    for (int i = 0; i < count + randoms; i++) begin
      interrupted = (i % 2 == 0) ? "reset_a" : "reset_b";
      following   = (i % 2 == 0) ? "reset_b" : "reset_a";
      target      = stream;
      if (stream == "any")
        target = (random_below(3) == 0) ? "voxel" : (random_below(2) == 0) ? "weight" : "drain";
      start_case(interrupted);
      if (target == "voxel") begin
        point = (i < count) ? first + i : random_below(vox_count);
        wait_voxel(point);
      end else if (target == "weight") begin
        point = (i < count) ? first + i : random_below(weight_total);
        wait_weight(point);
      end else begin
        point = (i < count) ? first + i : random_below(result_count);
        wait_result(point);
      end
      start_case(following);
      finish_case();
    end
  endtask

  // A one-voxel window drains its 16 beats back to back while drain_ready is
  // high. The reset lands so that result beats point and point + 1 (from 0)
  // transfer at edges e and e+1, and the output register then loads the
  // beats or the status answer behind them while drain_valid falls.
  task automatic drain_reset(input string interrupted, input string following, input int point);
    start_case(interrupted);
    wait_result(point);
    start_case(following);
    if (reset_case != interrupted || reset_results != point || reset_taken != 2)
      fail($sformatf("reset meant for result beats %0d and %0d of %s took %0d beats from beat %0d of %s",
                     point, point + 1, interrupted, reset_taken, reset_results, reset_case));
    finish_case();
  endtask

  // A window's start token leaves with the first beat of the window's second
  // weight set, and a block's end token about ten edges after the block's
  // last weight beat. Each copies the tiles' accumulators about ten edges
  // after it leaves. Every step resets one edge later than the step before,
  // so that some reset meets each token in every register of its path, at
  // its copy edge and at the first beats of the drain that it starts. The
  // edge count holds only while the weight stream has no gaps and
  // drain_ready stays high.
  task automatic token_sweep(input bit block_end, input int first_delay, input int steps);
    string interrupted;
    string following;
    int    point;
    for (int i = 0; i < steps; i++) begin
      interrupted = (i % 2 == 0) ? "reset_a" : "reset_b";
      following   = (i % 2 == 0) ? "reset_b" : "reset_a";
      start_case(interrupted);
      if (block_windows[0] < 2 || wgt_gap_pct != 0 || drain_ready_pct != 100)
        fail("token sweep needs two windows, no weight gaps and drain_ready high");
      if (block_end)
        point = block_wgt_base[0] + block_wgt_beats[0];
      else
        point = block_wgt_base[0] + block_offsets[0] * OFFSET_BEATS + SET_BEATS - 1;
      wait_weight(point);
      repeat (first_delay + i)
        @(negedge clk);
      start_case(following);
      finish_case();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    string  test_name;
    string  single_case;
    int     seed;

    rst_n           = 1'b0;
    vox_valid       = 1'b0;
    vox_data        = '0;
    vox_last        = 1'b0;
    wgt_valid       = 1'b0;
    wgt_data        = '0;
    wgt_last        = 1'b0;
    drain_ready     = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    cycle           = 0;
    low_edges       = 0;
    high_edges      = 0;
    armed           = 1'b0;
    case_active     = 1'b0;
    hang_count      = 0;
    misses          = 0;
    case_name       = "none";
    vox_count       = 0;
    result_count    = 0;
    status_count    = 0;
    block_count     = 0;
    weight_total    = 0;
    vox_sent        = 0;
    wgt_sent        = 0;
    result_seen     = 0;
    status_seen     = 0;
    window_beat     = 0;
    window_seen     = 0;
    vox_blocks_loaded = 0;
    vox_reload      = 1'b0;
    wgt_reload      = 1'b0;
    vox_gap_pct     = 0;
    wgt_gap_pct     = 0;
    drain_ready_pct = 100;
    stall_near_end  = 1'b0;
    stall_left      = 0;
    plan_count      = 0;
    stall_next      = 0;
    gap_next        = 0;
    gap_left        = 0;
    held_valid      = 1'b0;
    held_data       = '0;
    held_last       = 1'b0;
    held_status     = 1'b0;
    reset_case      = "none";
    reset_results   = 0;
    reset_taken     = 0;
    clear_figures();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    repeat (16)
      void'(random_below(2));

    @(negedge clk);

    if (test_name == "workload") begin
      run_case("workload");
      add_figures();
      print_figure("cycles_per_pair", compute_cycles);
      check_full_rate();
      print_figure("block_cycles_per_pair", block_cycles);
      $display("FIGURE channels_per_step %0d", SET_BEATS);

    end else if (test_name == "sparse") begin
      run_case("sparse");
      add_figures();
      print_figure("sparse_cycles_per_pair", compute_cycles);

    end else if (test_name == "masks") begin
      run_case("one_offset");
      add_figures();
      print_figure("one_offset_cycles_per_pair", compute_cycles);
      clear_figures();
      run_case("two_offset");
      add_figures();
      print_figure("two_offset_cycles_per_pair", compute_cycles);
      check_full_rate();
      run_full_rate("cube_0_26");
      run_full_rate("cube_0_22");
      run_full_rate("cube_window");
      run_full_rate("slab_0_10");
      run_full_rate("slab_0_12");
      run_full_rate("slab_0_9_10_12");
      run_full_rate("gap_0_26");
      run_full_rate("gap_13_14");
      run_full_rate("gap_all");
      run_full_rate("gap_4_10_22");
      run_full_rate("gaps_0_26");
      run_full_rate("gaps_13_14");
      run_full_rate("straddle_0_26");
      run_full_rate("straddle_13_14");
      run_full_rate("straddle_all");
      run_full_rate("straddle_4_10_22");
      run_full_rate("jump_13_14");
      run_full_rate("jump_4_5");
      run_full_rate("apart_13_14");
      run_full_rate("apart_13_14_short");
      run_full_rate("apart_12_13_14");
      run_full_rate("apart_10_16");
      run_full_rate("apart_4_13");
      run_full_rate("spread_13_22");
      run_full_rate("spread_13_14_22");
      run_full_rate("uneven_4_13");
      run_full_rate("uneven_13_22");
      run_full_rate("uneven_4_13_22");
      run_full_rate("uneven_widen_4_13");
      run_full_rate("uneven_alternate_4_13");
      run_full_rate("uneven_both_4_13_22");
      run_full_rate("random_4_13");
      run_full_rate("random_4_13_22");
      run_full_rate("end_13_22");

    end else if (test_name == "full_rate") begin
      if (!$value$plusargs("case=%s", single_case))
        fail("test full_rate needs +case=NAME");
      run_full_rate(single_case);

    end else if (test_name == "drain_stall") begin
      stall_near_end = 1'b1;
      run_case("drain_stall");
      stall_near_end = 1'b0;
      for (int pass = 0; pass < SWEEP_PASSES; pass++)
        sweep_case("drain_stall", pass);

    end else if (test_name == "backpressure") begin
      vox_gap_pct     = 10 + random_below(41);
      wgt_gap_pct     = 10 + random_below(41);
      drain_ready_pct = 30 + random_below(51);
      run_case("backpressure");
      run_case("errors");

    end else if (test_name == "reset_voxel") begin
      reset_sweep("voxel", 8, 6, 0);
      reset_sweep("voxel", 1, 3, 2);

    end else if (test_name == "reset_weight") begin
      reset_sweep("weight", 88, 9, 0);
      reset_sweep("weight", 190, 3, 2);
      token_sweep(1'b0, 0, 16);
      token_sweep(1'b1, 9, 16);

    end else if (test_name == "reset_drain") begin
      drain_reset("drain_flags", "drain_status", 12);
      drain_reset("drain_flags", "drain_status", 13);
      drain_reset("drain_status", "drain_flags", 14);
      reset_sweep("drain", 124, 6, 0);
      reset_sweep("drain", 64, 1, 3);

    end else if (test_name == "reset_random") begin
      vox_gap_pct     = 10 + random_below(31);
      wgt_gap_pct     = 10 + random_below(31);
      drain_ready_pct = 40 + random_below(51);
      reset_sweep("any", 0, 0, 10);

    end else if (test_name == "limits") begin
      run_case("stale");
      run_case("sizes");
      run_edges();
      run_finder_bounds();

    end else if (test_name == "edges") begin
      run_edges();

    end else if (test_name == "errors") begin
      run_case("errors");

    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("FIGURE cycles %0d", cycle);
    if (misses != 0)
      fail($sformatf("%0d misses in this run", misses));
    $display("BENCH PASS");
    $finish;
  end

endmodule
