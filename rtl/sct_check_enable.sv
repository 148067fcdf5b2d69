// ============================================================================
// sct_check_enable.sv: assertion enable after a whole reset
// ============================================================================

module sct_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // Gate-level runs start from random register states, so checks wait for
  // four reset cycles in a row. The counter's only loads are assertions, and
  // synthesis removes it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      if (reset_cycles != 3'd4)
        reset_cycles <= reset_cycles + 3'd1;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end

  assign enable = rst_n && reset_cycles == 3'd4;

endmodule
