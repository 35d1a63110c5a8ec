// ============================================================================
// crossing_session.sv : flush session for one side of a crossing
// ============================================================================

module crossing_session (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] peer_flag_async,
  input  logic       busy,
  input  logic       count_is_zero,
  output logic [2:0] flag,
  output logic       up,
  output logic       zero_count,
  output logic       hold_peer_copy_clear
);

  // Flag bit 2 is OPEN (the own handshake complete, registered), bit 1 is FLUSH
  // (own reset, held until the peer acknowledges) and bit 0 is ACK (the peer's
  // FLUSH as last seen). FLUSH and ACK form two independent four-phase
  // handshakes, so neither side can take the other's FLUSH for an acknowledge
  // while the other is still in reset.
  logic       flush;
  logic       acknowledge;
  logic       open;
  logic [2:0] peer_sync;
  logic [1:0] peer_held;
  logic       peer_open;
  logic       peer_flush;
  logic       peer_acknowledge;
  logic       own_up;

  // ---------------------------------------------------------------------------
  // Peer flags
  // ---------------------------------------------------------------------------
  sync_bit u_peer_open_sync (
    .clk      (clk),
    .clear    (!rst_n),
    .async_in (peer_flag_async[2]),
    .sync_out (peer_sync[2])
  );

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
  // before it answers a flush and the peer cannot reuse an entry in use. ACK
  // is already the last view of the peer's FLUSH, and taking it here keeps
  // synthesis from merging ACK with an equal held copy under another name.
  assign peer_open        = busy ? peer_held[1] : peer_sync[2];
  assign peer_flush       = busy ? acknowledge  : peer_sync[1];
  assign peer_acknowledge = busy ? peer_held[0] : peer_sync[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      peer_held <= 2'b00;
    else
      peer_held <= {peer_open, peer_acknowledge};
  end

  // ---------------------------------------------------------------------------
  // Own flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush       <= 1'b1;
      acknowledge <= 1'b0;
      open        <= 1'b0;
    end else begin
      if (peer_acknowledge && count_is_zero)
        flush <= 1'b0;
      acknowledge <= peer_flush;
      open        <= own_up;
    end
  end

  assign flag = {open, flush, acknowledge};

  // ---------------------------------------------------------------------------
  // Session state
  // ---------------------------------------------------------------------------
  // The copy of the peer's count is released when the own handshake ends, but
  // nothing moves until the peer's OPEN shows that its copy of this side's
  // count is released too. Otherwise the first side up could step its count
  // twice before the second side's copy leaves zero.
  assign own_up               = !flush && !acknowledge && !peer_flush && !peer_acknowledge;
  assign up                   = own_up && peer_open;
  assign zero_count           = acknowledge || (flush && peer_acknowledge);
  assign hold_peer_copy_clear = !rst_n || !own_up;

endmodule
