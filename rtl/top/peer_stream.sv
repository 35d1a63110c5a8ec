// ============================================================================
// peer_stream.sv : tagged peer stream towards a port's txw_
// ============================================================================

module peer_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,

  input  logic        conv_valid,
  output logic        conv_ready,
  input  logic [63:0] conv_data,
  input  logic [15:0] conv_epoch,
  input  logic        conv_last,

  output logic        txw_valid,
  input  logic        txw_ready,
  output logic [63:0] txw_data,
  output logic [15:0] txw_epoch,
  output logic [1:0]  txw_pair
);

  logic        accept;
  logic        output_free;
  logic [1:0]  conv_pair;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [15:0] skid_epoch;
  logic [1:0]  skid_pair;
  logic        skid_clock;

  assign accept      = conv_valid && conv_ready;
  assign output_free = !txw_valid || txw_ready;

  // --------------------------------------------------------------------------
  // Pair tag, in order of acceptance
  // --------------------------------------------------------------------------

  pair_counter u_pair (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (accept),
    .epoch   (conv_epoch),
    .last    (conv_last),
    .pair    (conv_pair)
  );

  // --------------------------------------------------------------------------
  // Output register and skid register
  // --------------------------------------------------------------------------

  // The output register is txw_ itself. Ready follows the port's txw_ready
  // one cycle later, so it is low while the port's transmit session is not up
  // (txw_ready is low then). A word accepted in the cycle that txw_ready
  // falls waits in the skid register until txw_ready rises again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txw_valid  <= 1'b0;
      skid_valid <= 1'b0;
      conv_ready <= 1'b0;
    end else begin
      if (output_free) begin
        txw_valid  <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      conv_ready <= enable && txw_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        txw_data  <= skid_data;
        txw_epoch <= skid_epoch;
        txw_pair  <= skid_pair;
      end else begin
        txw_data  <= conv_data;
        txw_epoch <= conv_epoch;
        txw_pair  <= conv_pair;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (conv_ready),
    .test_mode (test_mode),
    .gated_clk (skid_clock)
  );

  // Loaded in every cycle that ready is high, used only when the output holds
  always_ff @(posedge skid_clock) begin
    skid_data  <= conv_data;
    skid_epoch <= conv_epoch;
    skid_pair  <= conv_pair;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A valid word is held until it moves
  logic        stalled;
  logic [81:0] stalled_word;

  always_ff @(posedge clk) begin
    stalled      <= rst_n && txw_valid && !txw_ready;
    stalled_word <= {txw_data, txw_epoch, txw_pair};
    if (stalled && rst_n) begin
      assert (txw_valid && ({txw_data, txw_epoch, txw_pair} == stalled_word));
    end
    if (rst_n) begin
      assert (!(accept && skid_valid));
    end
  end

endmodule
