// ============================================================================
// sct_finder_fifo.sv: hit list queue of one merge engine
// ============================================================================

module sct_finder_fifo #(
  parameter int WIDTH = 89,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0]      entry [DEPTH];

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n || clear)
      count_q <= '0;
    else if (push && !pop)
      count_q <= count_q + 1'b1;
    else if (pop && !push)
      count_q <= count_q - 1'b1;

  assign empty = count_q == '0;
  assign full  = count_q == COUNT_BITS'(DEPTH);
  assign head  = entry[0];

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entry 0 is the head, and a pop moves every entry down by one
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic             shift_in;
    logic             write_in;
    logic             gated_clk;
    logic [WIDTH-1:0] next;

    if (j + 1 < DEPTH) begin : g_shift
      assign shift_in = pop && COUNT_BITS'(j + 1) < count_q;
      assign next     = shift_in ? entry[j+1] : push_data;
    end else begin : g_last
      assign shift_in = 1'b0;
      assign next     = push_data;
    end

    assign write_in = push && COUNT_BITS'(j) == count_q - COUNT_BITS'(pop);

    sct_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift_in || write_in),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge gated_clk)
      entry_q <= next;

    assign entry[j] = entry_q;
  end

endmodule
