// ============================================================================
// crossing_session.sv : flush session for one side of a crossing
// ============================================================================

module crossing_session (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] peer_flag_async,
  input  logic       busy,
  input  logic       count_is_zero,
  output logic [1:0] flag,
  output logic       up,
  output logic       zero_count,
  output logic       hold_peer_copy_clear
);

  // Flag bit 1 is FLUSH (own reset, held until the peer acknowledges) and bit 0
  // is ACK (the peer's FLUSH as last seen). Two independent four-phase
  // handshakes result, so neither side can take the other's FLUSH for an
  // acknowledge while the other is still in reset.
  logic       flush;
  logic       acknowledge;
  logic [1:0] peer_sync;
  logic [1:0] peer_held;
  logic [1:0] peer;
  logic       peer_flush;
  logic       peer_acknowledge;

  // ---------------------------------------------------------------------------
  // Peer flags
  // ---------------------------------------------------------------------------
  sync_bit u_peer_flush_sync (
    .clk      (clk),
    .clear    (!rst_n),
    .async_in (peer_flag_async[1]),
    .sync_out (peer_sync[1])
  );

  sync_bit u_peer_acknowledge_sync (
    .clk      (clk),
    .clear    (!rst_n),
    .async_in (peer_flag_async[0]),
    .sync_out (peer_sync[0])
  );

  // A busy side keeps its last view of the peer, so it finishes its transfer
  // before it answers a flush and the peer cannot reuse an entry in use.
  assign peer             = busy ? peer_held : peer_sync;
  assign peer_flush       = peer[1];
  assign peer_acknowledge = peer[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      peer_held <= 2'b00;
    else
      peer_held <= peer;
  end

  // ---------------------------------------------------------------------------
  // Own flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush       <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (peer_acknowledge && count_is_zero)
        flush <= 1'b0;
      acknowledge <= peer_flush;
    end
  end

  assign flag = {flush, acknowledge};

  // ---------------------------------------------------------------------------
  // Session state
  // ---------------------------------------------------------------------------
  assign up                   = !flush && !acknowledge && !peer_flush && !peer_acknowledge;
  assign zero_count           = acknowledge || (flush && peer_acknowledge);
  assign hold_peer_copy_clear = !rst_n || !up;

endmodule
