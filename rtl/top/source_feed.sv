// ============================================================================
// source_feed.sv : credit count and spine transport register
// ============================================================================

module source_feed #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [15:0] word_epoch,
  input  logic [1:0]  word_pair,
  output logic        word_take,

  input  logic        credit_return,

  output logic        transport_valid,
  output logic [63:0] transport_data,
  output logic [15:0] transport_epoch,
  output logic [1:0]  transport_pair
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // One credit for each free place in the source queue at the corner
  logic [CREDIT_BITS-1:0] credits;

  assign word_take = word_valid && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits         <= CREDIT_BITS'(QUEUE_DEPTH);
      transport_valid <= 1'b0;
    end else begin
      if (word_take && !credit_return) begin
        credits <= credits - 1'b1;
      end else if (!word_take && credit_return) begin
        credits <= credits + 1'b1;
      end
      transport_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    transport_data  <= word_data;
    transport_epoch <= word_epoch;
    transport_pair  <= word_pair;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= CREDIT_BITS'(QUEUE_DEPTH));
      assert (!credit_return || (credits != CREDIT_BITS'(QUEUE_DEPTH)) || word_take);
    end
  end

endmodule
