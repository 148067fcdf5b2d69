// ============================================================================
// scan_shift_sim.sv: scan shift testbench of a level netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_sim;

`ifdef SCAN_TOP
  localparam int CHAINS = 216;
`else
  localparam int CHAINS = 12;
`endif
  localparam real PERIOD_NS = 10.0;

  logic              clk     = 1'b0;
  logic              rst_n   = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Functional inputs are held low. The reset is synchronous and enters each
  // flop through D, which scan_en deselects, so rst_n is held high unless
  // +reset_low asks for a shift in reset.
`ifdef SCAN_TOP
  hoya_sct dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vox_valid    (1'b0),
    .vox_ready    (),
    .vox_data     (128'd0),
    .vox_last     (1'b0),
    .wgt_valid    (1'b0),
    .wgt_ready    (),
    .wgt_data     (512'd0),
    .wgt_last     (1'b0),
    .drain_valid  (),
    .drain_ready  (1'b0),
    .drain_data   (),
    .drain_last   (),
    .drain_status (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  sct_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .feat_valid (1'b0),
    .feat_slot  (3'd0),
    .feat_bank  (1'b0),
    .feat_start (1'b0),
    .feat_data  (64'd0),
    .wgt_valid  (1'b0),
    .wgt_bank   (1'b0),
    .wgt_data   (32'd0),
    .drain_slot (3'd0),
    .drain_data (),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own xorshift sequence, seeded by its index. Inputs
  // change and outputs are sampled at the falling edge, half a period from
  // the shifting edge.
  logic [31:0] state [CHAINS];
  int          cycles;
  int          trace;
  string       trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name))
      $fatal(1, "scan_shift_sim: +cycles and +trace are required");
    if ($test$plusargs("reset_low"))
      rst_n = 1'b0;
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_sim: cannot write %s", trace_name);

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
