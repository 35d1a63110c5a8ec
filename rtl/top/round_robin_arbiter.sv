// ============================================================================
// round_robin_arbiter.sv : round-robin grant among bank requests
// ============================================================================

module round_robin_arbiter #(
  parameter int SOURCES = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [SOURCES-1:0] request,
  output logic [SOURCES-1:0] grant
);

  // Bit i of the mask is set when source i comes after the last grant
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] masked_grant;
  logic [SOURCES-1:0] plain_grant;
  logic [SOURCES-1:0] masked_below;
  logic [SOURCES-1:0] plain_below;
  logic [SOURCES-1:0] granted_below;

  assign masked_request = request & after_last;

  // First request at or above the mask, else the first request at all
  always_comb begin
    logic masked_seen;
    logic plain_seen;

    masked_seen = 1'b0;
    plain_seen  = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      masked_below[i] = masked_seen;
      plain_below[i]  = plain_seen;
      masked_seen     = masked_seen | masked_request[i];
      plain_seen      = plain_seen | request[i];
    end
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant  = request & ~plain_below;

  always_comb begin
    if (!enable) begin
      grant = '0;
    end else if (masked_request != '0) begin
      grant = masked_grant;
    end else begin
      grant = plain_grant;
    end
  end

  // Next mask
  always_comb begin
    logic granted_seen;

    granted_seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      granted_below[i] = granted_seen;
      granted_seen     = granted_seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != '0) begin
      after_last <= granted_below;
    end
  end

  // Grant is one-hot and only to a requester
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~request) == '0);
    end
  end

endmodule
