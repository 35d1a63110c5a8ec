// ============================================================================
// tx_packer.sv : transmit domain packet framing
// ============================================================================

module tx_packer #(
  parameter int TX_FIFO_DEPTH = 16,
  parameter int SLOTS         = TX_FIFO_DEPTH / 8,
  parameter int COUNT_WIDTH   = $clog2(SLOTS + 1),
  parameter int SLOT_WIDTH    = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  output logic [$clog2(TX_FIFO_DEPTH)-1:0] fifo_read_address,
  input  logic [63:0]                      fifo_read_data,
  input  logic [SLOTS-1:0][14:0]           slot_epoch,

  input  logic [2:0]                       core_flag_async,
  input  logic [COUNT_WIDTH-1:0]           group_count_async,
  output logic [2:0]                       flag,
  output logic [COUNT_WIDTH-1:0]           read_count,

  output logic [63:0]                      phy_tx_data,
  output logic                             phy_tx_valid,
  output logic                             phy_tx_sop,

  input  logic                             reg_strobe,
  input  logic                             reg_write,
  input  logic [3:0]                       reg_address,
  input  logic [31:0]                      reg_write_data,
  output logic [31:0]                      reg_read_data,
  output logic                             reg_error
);

  // ---------------------------------------------------------------------------
  // Session with the core side
  // ---------------------------------------------------------------------------
  logic                   session_up;
  logic                   zero_count;
  logic                   group_copy_clear;
  logic                   busy;
  logic [COUNT_WIDTH-1:0] group_count_gray;
  logic [COUNT_WIDTH-1:0] group_count;
  logic [COUNT_WIDTH-1:0] read_binary;
  logic [COUNT_WIDTH-1:0] read_binary_next;
  logic [SLOT_WIDTH-1:0]  read_slot;

  crossing_session u_session (
    .clk                  (clk),
    .rst_n                (rst_n),
    .peer_flag_async      (core_flag_async),
    .busy                 (busy),
    .count_is_zero        (read_count == '0),
    .flag                 (flag),
    .up                   (session_up),
    .zero_count           (zero_count),
    .hold_peer_copy_clear (group_copy_clear)
  );

  for (genvar i = 0; i < COUNT_WIDTH; i++) begin : g_group_sync
    sync_bit u_sync (
      .clk      (clk),
      .clear    (group_copy_clear),
      .async_in (group_count_async[i]),
      .sync_out (group_count_gray[i])
    );
  end

  // Gray to binary
  always_comb begin
    group_count[COUNT_WIDTH-1] = group_count_gray[COUNT_WIDTH-1];
    read_binary[COUNT_WIDTH-1] = read_count[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--) begin
      group_count[i] = group_count[i+1] ^ group_count_gray[i];
      read_binary[i] = read_binary[i+1] ^ read_count[i];
    end
  end

  assign read_binary_next = read_binary + 1'b1;

  // ---------------------------------------------------------------------------
  // Beat sequence
  // ---------------------------------------------------------------------------
  logic       sending;
  logic [3:0] beat_number;
  logic       start_packet;
  logic       last_beat;
  logic       last_word;

  assign last_beat    = sending && (beat_number == 4'd9);
  assign last_word    = sending && (beat_number == 4'd7);
  assign start_packet = (!sending || last_beat) && session_up && (group_count != read_binary);

  // A packet in progress holds the session up until its CRC beat
  assign busy = sending && !last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      beat_number <= 4'd0;
    end else if (start_packet) begin
      sending     <= 1'b1;
      beat_number <= 4'd0;
    end else if (last_beat) begin
      sending     <= 1'b0;
    end else if (sending) begin
      beat_number <= beat_number + 4'd1;
    end
  end

  assign fifo_read_address = $clog2(TX_FIFO_DEPTH)'({read_slot, beat_number[2:0]});

  // ---------------------------------------------------------------------------
  // Read count
  // ---------------------------------------------------------------------------
  // The published count has no reset. It is zeroed only by the session, after
  // the core side has stopped sampling it.
  always_ff @(posedge clk) begin
    if (zero_count)
      read_count <= '0;
    else if (last_word)
      read_count <= read_binary_next ^ (read_binary_next >> 1);
  end

  if (SLOTS == (1 << SLOT_WIDTH)) begin : g_slot_from_count
    assign read_slot = read_binary[SLOT_WIDTH-1:0];
  end else begin : g_slot_counter
    always_ff @(posedge clk) begin
      if (!rst_n || zero_count)
        read_slot <= '0;
      else if (last_word)
        read_slot <= (read_slot == SLOT_WIDTH'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence number
  // ---------------------------------------------------------------------------
  logic [15:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= 16'd0;
    else if (start_packet)
      sequence_number <= sequence_number + 16'd1;
  end

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------
  // The CRC takes each beat from the output register, so the CRC beat is the
  // update over beat 8 while beat 8 is on the pins.
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_beat u_crc (
    .crc      (crc),
    .data     (phy_tx_data),
    .crc_next (crc_next)
  );

  always_ff @(posedge clk) begin
    if (start_packet)
      crc <= 32'hFFFF_FFFF;
    else if (sending)
      crc <= crc_next;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic [63:0] beat_value;

  always_comb begin
    if (start_packet)
      beat_value = {32'd0, sequence_number, slot_epoch[read_slot], 1'b0};
    else if (!sending || last_beat)
      beat_value = 64'd0;
    else if (beat_number == 4'd8)
      beat_value = {32'd0, ~crc_next};
    else
      beat_value = fifo_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
      phy_tx_sop   <= 1'b0;
      phy_tx_data  <= 64'd0;
    end else begin
      phy_tx_valid <= start_packet || (sending && !last_beat);
      phy_tx_sop   <= start_packet;
      phy_tx_data  <= beat_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Register
  // ---------------------------------------------------------------------------
  logic [31:0] packet_count;

  event_counter u_packet_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (last_beat),
    .load       (reg_strobe && reg_write && reg_address == 4'd0),
    .load_value (reg_write_data),
    .count      (packet_count)
  );

  // TX_PACKETS
  assign reg_error     = (reg_address != 4'd0);
  assign reg_read_data = reg_error ? 32'd0 : packet_count;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && !zero_count && last_word)
      assert ($countones(read_count ^ (read_binary_next ^ (read_binary_next >> 1))) == 1);
    if (rst_n && busy)
      assert (session_up);
  end

endmodule
