// ============================================================================
// event_counter.sv : 32-bit event counter with register load
// ============================================================================

module event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  load,
  input  logic [31:0]           load_value,
  output logic [31:0]           count
);

  logic [STEP_WIDTH-1:0] step_held;

  // The step is registered first to keep the adder off the event logic. A
  // load wins over a step that lands in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_held <= '0;
      count     <= 32'd0;
    end else begin
      step_held <= step;
      if (load)
        count <= load_value;
      else
        count <= count + 32'(step_held);
    end
  end

endmodule
