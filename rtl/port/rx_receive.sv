// ============================================================================
// rx_receive.sv : receive domain packet check and FIFO write
// ============================================================================

module rx_receive #(
  parameter int RX_FIFO_DEPTH = 16,
  parameter int SLOTS         = RX_FIFO_DEPTH / 8,
  parameter int COUNT_WIDTH   = $clog2(SLOTS + 1),
  parameter int SLOT_WIDTH    = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [63:0]              phy_rx_data,
  input  logic                     phy_rx_valid,
  input  logic                     phy_rx_sop,

  output logic [RX_FIFO_DEPTH-1:0] fifo_write_entry,
  output logic [81:0]              fifo_write_data,

  input  logic [2:0]               core_flag_async,
  input  logic [COUNT_WIDTH-1:0]   read_count_async,
  output logic [2:0]               flag,
  output logic [COUNT_WIDTH-1:0]   commit_count,

  input  logic                     reg_strobe,
  input  logic                     reg_write,
  input  logic [3:0]               reg_address,
  input  logic [31:0]              reg_write_data,
  output logic [31:0]              reg_read_data,
  output logic                     reg_error
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // Two stages without reset cover the reset synchroniser, so a packet that
  // starts in the first cycle after phy_rx_rst_n rises is seen and dropped.
  logic [63:0] early_data;
  logic        early_valid;
  logic        early_sop;
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_sop;

  always_ff @(posedge clk) begin
    early_data  <= phy_rx_data;
    early_valid <= phy_rx_valid;
    early_sop   <= phy_rx_valid && phy_rx_sop;
    beat_data   <= early_data;
    beat_valid  <= early_valid;
    beat_sop    <= early_sop;
  end

  // ---------------------------------------------------------------------------
  // Session with the core side
  // ---------------------------------------------------------------------------
  logic                   session_up;
  logic                   zero_count;
  logic                   read_copy_clear;
  logic [COUNT_WIDTH-1:0] read_count_gray;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [COUNT_WIDTH-1:0] commit_binary;
  logic [COUNT_WIDTH-1:0] commit_binary_next;
  logic [COUNT_WIDTH-1:0] packets_held;
  logic [SLOT_WIDTH-1:0]  write_slot;

  crossing_session u_session (
    .clk                  (clk),
    .rst_n                (rst_n),
    .peer_flag_async      (core_flag_async),
    .busy                 (1'b0),
    .count_is_zero        (commit_count == '0),
    .flag                 (flag),
    .up                   (session_up),
    .zero_count           (zero_count),
    .hold_peer_copy_clear (read_copy_clear)
  );

  for (genvar i = 0; i < COUNT_WIDTH; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (clk),
      .clear    (read_copy_clear),
      .async_in (read_count_async[i]),
      .sync_out (read_count_gray[i])
    );
  end

  // Gray to binary
  always_comb begin
    read_count[COUNT_WIDTH-1]    = read_count_gray[COUNT_WIDTH-1];
    commit_binary[COUNT_WIDTH-1] = commit_count[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--) begin
      read_count[i]    = read_count[i+1] ^ read_count_gray[i];
      commit_binary[i] = commit_binary[i+1] ^ commit_count[i];
    end
  end

  assign commit_binary_next = commit_binary + 1'b1;
  assign packets_held       = commit_binary - read_count;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  logic [3:0]  beat_number;
  logic        in_packet;
  logic        taking;
  logic [15:0] timestamp;
  logic [15:0] sequence_number;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] crc_base;

  logic        header_beat;
  logic        word_beat;
  logic        check_beat;
  logic        admit;
  logic        write_word;

  assign header_beat = beat_valid && beat_sop;
  assign word_beat   = beat_valid && !beat_sop && in_packet && beat_number != 4'd9;
  assign check_beat  = beat_valid && !beat_sop && in_packet && beat_number == 4'd9;
  assign admit       = session_up && (packets_held < COUNT_WIDTH'(SLOTS));
  assign write_word  = word_beat && taking && session_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      taking      <= 1'b0;
      beat_number <= 4'd0;
    end else if (header_beat) begin
      in_packet   <= 1'b1;
      taking      <= admit;
      beat_number <= 4'd1;
    end else if (word_beat) begin
      beat_number <= beat_number + 4'd1;
      if (!session_up)
        taking    <= 1'b0;
    end else if (check_beat) begin
      in_packet   <= 1'b0;
      taking      <= 1'b0;
    end else if (!session_up) begin
      taking      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      timestamp       <= beat_data[15:0];
      sequence_number <= beat_data[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------
  assign crc_base = header_beat ? 32'hFFFF_FFFF : crc;

  crc32_beat u_crc (
    .crc      (crc_base),
    .data     (beat_data),
    .crc_next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (header_beat || word_beat)
      crc <= crc_next;
  end

  // ---------------------------------------------------------------------------
  // FIFO write
  // ---------------------------------------------------------------------------
  logic [2:0]                       word_index;
  logic [$clog2(RX_FIFO_DEPTH)-1:0] write_address;

  assign word_index      = 3'(beat_number - 4'd1);
  assign write_address   = $clog2(RX_FIFO_DEPTH)'({write_slot, word_index});
  assign fifo_write_data = {beat_data, timestamp[15:1], word_index[2], word_index[1:0]};

  always_comb begin
    fifo_write_entry = '0;
    if (write_word)
      fifo_write_entry[write_address] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Judgement
  // ---------------------------------------------------------------------------
  logic        last_valid;
  logic [15:0] last_timestamp;
  logic [15:0] last_sequence;
  logic        error_since_accept;
  logic        repeat_seen;
  logic        gap_seen;
  logic        crc_good;
  logic        judge;
  logic        bad_packet;
  logic        repeated_packet;
  logic        accept;
  logic        cut_packet;
  logic        drop_at_start;
  logic        drop_in_flight;

  // Both flags depend on the header and the last accepted packet only, so they
  // are registered a cycle ahead and beat 9 sees just the CRC compare.
  always_ff @(posedge clk) begin
    repeat_seen <= last_valid && ((last_timestamp - timestamp) < 16'd256);
    gap_seen    <= last_valid && !error_since_accept && (sequence_number != last_sequence + 16'd1);
  end

  assign crc_good        = (~crc == beat_data[31:0]);
  assign judge           = check_beat && taking && session_up;
  assign bad_packet      = timestamp[0] || !crc_good;
  assign repeated_packet = !bad_packet && repeat_seen;
  assign accept          = judge && !bad_packet && !repeat_seen;
  assign cut_packet      = header_beat && in_packet && taking && session_up;
  assign drop_at_start   = header_beat && !admit;
  assign drop_in_flight  = taking && !session_up;

  always_ff @(posedge clk) begin
    if (!rst_n || !session_up) begin
      last_valid         <= 1'b0;
      error_since_accept <= 1'b0;
    end else if (accept) begin
      last_valid         <= 1'b1;
      error_since_accept <= 1'b0;
    end else if (cut_packet || (judge && bad_packet) || (judge && repeated_packet) || drop_at_start) begin
      error_since_accept <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_timestamp <= timestamp;
      last_sequence  <= sequence_number;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit count
  // ---------------------------------------------------------------------------
  // The published count has no reset. It is zeroed only by the session, after
  // the core side has stopped sampling it.
  always_ff @(posedge clk) begin
    if (zero_count)
      commit_count <= '0;
    else if (accept)
      commit_count <= commit_binary_next ^ (commit_binary_next >> 1);
  end

  if (SLOTS == (1 << SLOT_WIDTH)) begin : g_slot_from_count
    assign write_slot = commit_binary[SLOT_WIDTH-1:0];
  end else begin : g_slot_counter
    always_ff @(posedge clk) begin
      if (!rst_n || zero_count)
        write_slot <= '0;
      else if (accept)
        write_slot <= (write_slot == SLOT_WIDTH'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [3:0]       counter_step;
  logic [1:0]       drop_step;
  logic [4:0][31:0] counter_value;

  assign counter_step[0] = accept;
  assign counter_step[1] = cut_packet || (judge && bad_packet);
  assign counter_step[2] = judge && repeated_packet;
  assign counter_step[3] = accept && gap_seen;

  // a packet in flight and a new one can both be lost when the session drops
  assign drop_step = 2'(drop_at_start) + 2'(drop_in_flight);

  for (genvar i = 0; i < 4; i++) begin : g_counter
    event_counter u_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .step       (counter_step[i]),
      .load       (reg_strobe && reg_write && reg_address == 4'(i)),
      .load_value (reg_write_data),
      .count      (counter_value[i])
    );
  end

  event_counter #(
    .STEP_WIDTH (2)
  ) u_dropped_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (drop_step),
    .load       (reg_strobe && reg_write && reg_address == 4'd4),
    .load_value (reg_write_data),
    .count      (counter_value[4])
  );

  // RX_PACKETS, CRC_ERRORS, SEQ_ERRORS, SEQ_GAPS, DROPPED
  assign reg_error     = (reg_address > 4'd4);
  assign reg_read_data = reg_error ? 32'd0 : counter_value[reg_address[2:0]];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && !zero_count && accept)
      assert ($countones(commit_count ^ (commit_binary_next ^ (commit_binary_next >> 1))) == 1);
    if (rst_n && session_up)
      assert (packets_held <= COUNT_WIDTH'(SLOTS));
  end

endmodule
