// ============================================================================
// pair_counter.sv : pair tag of a convolver stream
// ============================================================================

module pair_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [15:0] epoch,
  input  logic        last,
  output logic [1:0]  pair
);

  logic [15:0] previous_epoch;
  logic [1:0]  next_pair;

  // Words since the last word with last set or since the epoch changed
  assign pair = (epoch == previous_epoch) ? next_pair : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_epoch <= 16'd0;
      next_pair      <= 2'd0;
    end else if (advance) begin
      previous_epoch <= epoch;
      next_pair      <= last ? 2'd0 : pair + 2'd1;
    end
  end

endmodule
