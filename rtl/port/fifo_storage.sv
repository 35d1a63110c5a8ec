// ============================================================================
// fifo_storage.sv : clock-gated crossing FIFO entries
// ============================================================================

module fifo_storage #(
  parameter int DEPTH         = 16,
  parameter int WIDTH         = 82,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     write_clk,
  input  logic                     test_mode,
  input  logic [DEPTH-1:0]         write_entry,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // One gate per entry: the entry needs no hold mux, and its flops toggle
  // only on the one edge that writes them.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_entry[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_data;

    assign entries[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  assign read_data = entries[read_address];

endmodule
