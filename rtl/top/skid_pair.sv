// ============================================================================
// skid_pair.sv : two-entry input buffer with registered ready
// ============================================================================

module skid_pair #(
  parameter int WIDTH = 82
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             accept;
  logic [WIDTH-1:0] entry_data [2];

  assign accept    = in_valid & in_ready;
  assign out_valid = (count != 2'd0);
  assign out_data  = entry_data[read_pointer];

  always_comb begin
    count_next = count;
    if (accept && !out_take) begin
      count_next = count + 2'd1;
    end else if (!accept && out_take) begin
      count_next = count - 2'd1;
    end
  end

  // Ready is a flop, high only while an entry will be free next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (out_take) begin
        read_pointer <= !read_pointer;
      end
      in_ready <= enable && (count_next != 2'd2);
    end
  end

  // While ready is high the entry at the write pointer is free, so it loads
  // the input bus in every such cycle and its clock enable never waits for
  // the late in_valid.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_ready && (write_pointer == 1'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= in_data;
    end

    assign entry_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!out_take || out_valid);
      assert (count != 2'd3);
    end
  end

endmodule
