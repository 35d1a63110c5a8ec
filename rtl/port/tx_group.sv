// ============================================================================
// tx_group.sv : core side of the transmit FIFO and group check
// ============================================================================

module tx_group #(
  parameter int TX_FIFO_DEPTH = 16,
  parameter int SLOTS         = TX_FIFO_DEPTH / 8,
  parameter int COUNT_WIDTH   = $clog2(SLOTS + 1),
  parameter int SLOT_WIDTH    = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     txw_valid,
  output logic                     txw_ready,
  input  logic [63:0]              txw_data,
  input  logic [15:0]              txw_epoch,
  input  logic [1:0]               txw_pair,

  output logic [TX_FIFO_DEPTH-1:0] fifo_write_entry,
  output logic [63:0]              fifo_write_data,
  output logic [SLOTS-1:0][14:0]   slot_epoch,

  input  logic [2:0]               transmit_flag_async,
  input  logic [COUNT_WIDTH-1:0]   read_count_async,
  output logic [2:0]               flag,
  output logic [COUNT_WIDTH-1:0]   group_count,

  input  logic                     reg_strobe,
  input  logic                     reg_write,
  input  logic [3:0]               reg_address,
  input  logic [31:0]              reg_write_data,
  output logic [31:0]              reg_read_data,
  output logic                     reg_error
);

  // ---------------------------------------------------------------------------
  // Session with the transmit side
  // ---------------------------------------------------------------------------
  logic                   session_up;
  logic                   zero_count;
  logic                   read_copy_clear;
  logic [COUNT_WIDTH-1:0] read_count_gray;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [COUNT_WIDTH-1:0] group_binary;
  logic [COUNT_WIDTH-1:0] group_binary_next;
  logic [COUNT_WIDTH-1:0] groups_held;
  logic [SLOT_WIDTH-1:0]  write_slot;

  crossing_session u_session (
    .clk                  (clk),
    .rst_n                (rst_n),
    .peer_flag_async      (transmit_flag_async),
    .busy                 (1'b0),
    .count_is_zero        (group_count == '0),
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
    read_count[COUNT_WIDTH-1]   = read_count_gray[COUNT_WIDTH-1];
    group_binary[COUNT_WIDTH-1] = group_count[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--) begin
      read_count[i]   = read_count[i+1] ^ read_count_gray[i];
      group_binary[i] = group_binary[i+1] ^ group_count[i];
    end
  end

  assign group_binary_next = group_binary + 1'b1;
  assign groups_held       = group_binary - read_count;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        word_valid;
  logic [63:0] word_data;
  logic [15:0] word_epoch;
  logic [1:0]  word_pair;
  logic        take_word;

  assign take_word = txw_valid && txw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !session_up)
      word_valid <= 1'b0;
    else
      word_valid <= take_word;
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      word_data  <= txw_data;
      word_epoch <= txw_epoch;
      word_pair  <= txw_pair;
    end
  end

  // ---------------------------------------------------------------------------
  // Group check
  // ---------------------------------------------------------------------------
  logic [2:0]  group_position;
  logic [14:0] group_epoch;
  logic        group_start;
  logic        in_order;
  logic        write_word;
  logic        group_done;
  logic [2:0]  write_position;
  logic [3:0]  discard_step;

  assign group_start    = (word_epoch[0] == 1'b0) && (word_pair == 2'd0);
  assign in_order       = (group_position == 3'd0) ? group_start
                        : (word_epoch == {group_epoch, group_position[2]}) && (word_pair == group_position[1:0]);
  assign write_word     = word_valid && session_up && (in_order || group_start);
  assign write_position = in_order ? group_position : 3'd0;
  assign group_done     = write_word && (write_position == 3'd7);

  // words lost: the partial group, and the word itself unless it starts anew
  always_comb begin
    discard_step = 4'd0;
    if (word_valid && session_up && !in_order)
      discard_step = 4'(group_position) + (group_start ? 4'd0 : 4'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !session_up)
      group_position <= 3'd0;
    else if (write_word)
      group_position <= write_position + 3'd1;
    else if (word_valid)
      group_position <= 3'd0;
  end

  always_ff @(posedge clk) begin
    if (write_word && write_position == 3'd0)
      group_epoch <= word_epoch[15:1];
  end

  // ---------------------------------------------------------------------------
  // FIFO write
  // ---------------------------------------------------------------------------
  logic [$clog2(TX_FIFO_DEPTH)-1:0] write_address;

  assign write_address   = $clog2(TX_FIFO_DEPTH)'({write_slot, write_position});
  assign fifo_write_data = word_data;

  always_comb begin
    fifo_write_entry = '0;
    if (write_word)
      fifo_write_entry[write_address] = 1'b1;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_epoch
    always_ff @(posedge clk) begin
      if (write_word && write_position == 3'd0 && write_slot == SLOT_WIDTH'(i))
        slot_epoch[i] <= word_epoch[15:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Group count
  // ---------------------------------------------------------------------------
  // The published count has no reset. It is zeroed only by the session, after
  // the transmit side has stopped sampling it.
  always_ff @(posedge clk) begin
    if (zero_count)
      group_count <= '0;
    else if (group_done)
      group_count <= group_binary_next ^ (group_binary_next >> 1);
  end

  if (SLOTS == (1 << SLOT_WIDTH)) begin : g_slot_from_count
    assign write_slot = group_binary[SLOT_WIDTH-1:0];
  end else begin : g_slot_counter
    always_ff @(posedge clk) begin
      if (!rst_n || zero_count)
        write_slot <= '0;
      else if (group_done)
        write_slot <= (write_slot == SLOT_WIDTH'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Ready is registered, so it looks two words ahead: the word in the input
  // register and a word taken in this cycle may both still need an entry.
  localparam int FILL_WIDTH = $clog2(TX_FIFO_DEPTH + 3);

  logic [FILL_WIDTH-1:0] fill_bound;

  assign fill_bound = FILL_WIDTH'({groups_held, 3'd0}) + FILL_WIDTH'(group_position)
                    + FILL_WIDTH'(word_valid) + FILL_WIDTH'(take_word);

  always_ff @(posedge clk) begin
    if (!rst_n)
      txw_ready <= 1'b0;
    else
      txw_ready <= session_up && (fill_bound < FILL_WIDTH'(TX_FIFO_DEPTH));
  end

  // ---------------------------------------------------------------------------
  // Register
  // ---------------------------------------------------------------------------
  logic [31:0] discard_count;

  event_counter #(
    .STEP_WIDTH (4)
  ) u_discard_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (discard_step),
    .load       (reg_strobe && reg_write && reg_address == 4'd0),
    .load_value (reg_write_data),
    .count      (discard_count)
  );

  // TX_DISCARDS
  assign reg_error     = (reg_address != 4'd0);
  assign reg_read_data = reg_error ? 32'd0 : discard_count;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && !zero_count && group_done)
      assert ($countones(group_count ^ (group_binary_next ^ (group_binary_next >> 1))) == 1);
    if (rst_n && session_up && write_word)
      assert (groups_held < COUNT_WIDTH'(SLOTS));
  end

endmodule
