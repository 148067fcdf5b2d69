// ============================================================================
// sct_tile_booth.sv: radix-4 Booth digits of one feature
// ============================================================================

module sct_tile_booth (
  input  logic [7:0] feature,
  output logic [3:0] digit_one,
  output logic [3:0] digit_two,
  output logic [3:0] digit_neg
);

  logic [8:0] bits;

  assign bits = {feature, 1'b0};

  // Digit k is taken from feature bits 2k+1, 2k and 2k-1
  for (genvar k = 0; k < 4; k++) begin : g_digit
    assign digit_one[k] = bits[2*k+1] ^ bits[2*k];
    assign digit_two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    assign digit_neg[k] = bits[2*k+2];
  end

endmodule
