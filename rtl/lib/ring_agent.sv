// ============================================================================
// ring_agent.sv : register ring agent in one clock domain
// ============================================================================

module ring_agent (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_request,
  input  logic        ring_running,
  input  logic [2:0]  ring_flag,
  input  logic [3:0]  ring_register,
  input  logic        ring_write,
  input  logic [31:0] ring_write_data,
  output logic        acknowledge,
  output logic [2:0]  flag,
  output logic        activity,
  output logic [31:0] read_data,
  output logic        error,

  output logic        reg_strobe,
  output logic        reg_write,
  output logic [3:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  logic       handshake_enable;
  logic       session_up;
  logic       request_clear;
  logic       request;
  logic [3:0] activity_count;

  // ---------------------------------------------------------------------------
  // Hold from the ring
  // ---------------------------------------------------------------------------
  // The ring drops ring_running when this clock has stopped. The synchroniser
  // clears at once without a clock, so a request left in the handshake flops
  // can never fire when the clock comes back.
  reset_sync u_hold_sync (
    .clk       (clk),
    .rst_n_in  (ring_running),
    .rst_n_out (handshake_enable)
  );

  // ---------------------------------------------------------------------------
  // Session and request
  // ---------------------------------------------------------------------------
  crossing_session u_session (
    .clk                  (clk),
    .rst_n                (rst_n),
    .peer_flag_async      (ring_flag),
    .busy                 (1'b0),
    .count_is_zero        (1'b1),
    .flag                 (flag),
    .up                   (session_up),
    .zero_count           (),
    .hold_peer_copy_clear (request_clear)
  );

  sync_bit u_request_sync (
    .clk      (clk),
    .clear    (request_clear || !handshake_enable),
    .async_in (ring_request),
    .sync_out (request)
  );

  assign reg_strobe     = request && !acknowledge && session_up && handshake_enable;
  assign reg_write      = ring_write;
  assign reg_address    = ring_register;
  assign reg_write_data = ring_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !session_up || !handshake_enable)
      acknowledge <= 1'b0;
    else if (reg_strobe)
      acknowledge <= 1'b1;
    else if (!request)
      acknowledge <= 1'b0;
  end

  // result held for the ring while acknowledge is high
  always_ff @(posedge clk) begin
    if (reg_strobe) begin
      read_data <= reg_read_data;
      error     <= reg_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock activity
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity_count <= 4'd0;
      activity       <= 1'b0;
    end else begin
      activity_count <= activity_count + 4'd1;
      if (activity_count == 4'd15)
        activity <= !activity;
    end
  end

endmodule
