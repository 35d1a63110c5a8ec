// ============================================================================
// rx_deliver.sv : core side of the receive FIFO
// ============================================================================

module rx_deliver #(
  parameter int RX_FIFO_DEPTH = 16,
  parameter int SLOTS         = RX_FIFO_DEPTH / 8,
  parameter int COUNT_WIDTH   = $clog2(SLOTS + 1),
  parameter int SLOT_WIDTH    = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  output logic [$clog2(RX_FIFO_DEPTH)-1:0] fifo_read_address,
  input  logic [81:0]                      fifo_read_data,

  input  logic [2:0]                       receive_flag_async,
  input  logic [COUNT_WIDTH-1:0]           commit_count_async,
  output logic [2:0]                       flag,
  output logic [COUNT_WIDTH-1:0]           read_count,

  output logic                             rxw_valid,
  input  logic                             rxw_ready,
  output logic [63:0]                      rxw_data,
  output logic [15:0]                      rxw_epoch,
  output logic [1:0]                       rxw_pair
);

  // ---------------------------------------------------------------------------
  // Session with the receive side
  // ---------------------------------------------------------------------------
  logic                   session_up;
  logic                   zero_count;
  logic                   commit_copy_clear;
  logic [COUNT_WIDTH-1:0] commit_count_gray;
  logic [COUNT_WIDTH-1:0] commit_count;
  logic [COUNT_WIDTH-1:0] read_binary;
  logic [COUNT_WIDTH-1:0] read_binary_next;
  logic [SLOT_WIDTH-1:0]  read_slot;
  logic [2:0]             word_index;

  crossing_session u_session (
    .clk                  (clk),
    .rst_n                (rst_n),
    .peer_flag_async      (receive_flag_async),
    .busy                 (1'b0),
    .count_is_zero        (read_count == '0),
    .flag                 (flag),
    .up                   (session_up),
    .zero_count           (zero_count),
    .hold_peer_copy_clear (commit_copy_clear)
  );

  for (genvar i = 0; i < COUNT_WIDTH; i++) begin : g_commit_sync
    sync_bit u_sync (
      .clk      (clk),
      .clear    (commit_copy_clear),
      .async_in (commit_count_async[i]),
      .sync_out (commit_count_gray[i])
    );
  end

  // Gray to binary
  always_comb begin
    commit_count[COUNT_WIDTH-1] = commit_count_gray[COUNT_WIDTH-1];
    read_binary[COUNT_WIDTH-1]  = read_count[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--) begin
      commit_count[i] = commit_count[i+1] ^ commit_count_gray[i];
      read_binary[i]  = read_binary[i+1] ^ read_count[i];
    end
  end

  assign read_binary_next = read_binary + 1'b1;

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  logic packet_ready;
  logic take_word;
  logic last_word;

  assign packet_ready      = session_up && (commit_count != read_binary);
  assign take_word         = packet_ready && (!rxw_valid || rxw_ready);
  assign last_word         = (word_index == 3'd7);
  assign fifo_read_address = $clog2(RX_FIFO_DEPTH)'({read_slot, word_index});

  always_ff @(posedge clk) begin
    if (!rst_n || !session_up)
      word_index <= 3'd0;
    else if (take_word)
      word_index <= word_index + 3'd1;
  end

  // The published count has no reset. It is zeroed only by the session, after
  // the receive side has stopped sampling it.
  always_ff @(posedge clk) begin
    if (zero_count)
      read_count <= '0;
    else if (take_word && last_word)
      read_count <= read_binary_next ^ (read_binary_next >> 1);
  end

  if (SLOTS == (1 << SLOT_WIDTH)) begin : g_slot_from_count
    assign read_slot = read_binary[SLOT_WIDTH-1:0];
  end else begin : g_slot_counter
    always_ff @(posedge clk) begin
      if (!rst_n || zero_count)
        read_slot <= '0;
      else if (take_word && last_word)
        read_slot <= (read_slot == SLOT_WIDTH'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !session_up)
      rxw_valid <= 1'b0;
    else if (take_word)
      rxw_valid <= 1'b1;
    else if (rxw_ready)
      rxw_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_word)
      {rxw_data, rxw_epoch, rxw_pair} <= fifo_read_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic        stalled;
  logic [81:0] stalled_word;

  // a word that waits for ready stays unchanged, unless the session drops
  always_ff @(posedge clk) begin
    stalled      <= rst_n && session_up && rxw_valid && !rxw_ready;
    stalled_word <= {rxw_data, rxw_epoch, rxw_pair};
    if (rst_n && stalled && session_up)
      assert (rxw_valid && {rxw_data, rxw_epoch, rxw_pair} == stalled_word);
    if (rst_n && !zero_count && take_word && last_word)
      assert ($countones(read_count ^ (read_binary_next ^ (read_binary_next >> 1))) == 1);
  end

endmodule
