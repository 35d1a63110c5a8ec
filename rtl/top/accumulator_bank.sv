// ============================================================================
// accumulator_bank.sv : bank arbiter, window check and read-add-write
// ============================================================================

module accumulator_bank #(
  parameter int SOURCES = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [SOURCES-1:0]       request,
  input  logic [SOURCES-1:0][63:0] source_data,
  input  logic [SOURCES-1:0][15:0] source_epoch,
  output logic [SOURCES-1:0]       grant,

  input  logic                     clear_request,
  input  logic [6:0]               clear_row,
  output logic [63:0]              row_value,

  input  logic [15:0]              window_pointer,
  output logic                     late_drop,
  output logic                     early_drop
);

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // A clear takes the bank and every source waits
  round_robin_arbiter #(
    .SOURCES (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (!clear_request),
    .request (request),
    .grant   (grant)
  );

  // --------------------------------------------------------------------------
  // Select stage
  // --------------------------------------------------------------------------

  // The grant is registered here, and each source's issue register holds
  // its head of the cycle before, so the select starts from flops on both
  // sides.
  logic [SOURCES-1:0] select_grant;
  logic               select_clear;
  logic [6:0]         select_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_grant <= '0;
      select_clear <= 1'b0;
    end else begin
      select_grant <= grant;
      select_clear <= clear_request;
    end
  end

  always_ff @(posedge clk) begin
    select_row <= clear_row;
  end

  // A clear takes the bank alone
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(select_clear && (select_grant != '0)));
    end
  end

  logic [63:0] selected_data;
  logic [15:0] selected_epoch;

  always_comb begin
    selected_data  = '0;
    selected_epoch = '0;
    for (int s = 0; s < SOURCES; s++) begin
      selected_data  = selected_data  | (source_data[s]  & {64{select_grant[s]}});
      selected_epoch = selected_epoch | (source_epoch[s] & {16{select_grant[s]}});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3, bank input register
  // --------------------------------------------------------------------------

  logic        stage3_valid;
  logic        stage3_clear;
  logic [63:0] stage3_data;
  logic [15:0] stage3_epoch;
  logic [6:0]  stage3_row;

  // A clear leaves the data at zero because no source is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_clear <= 1'b0;
    end else begin
      stage3_valid <= select_clear | (select_grant != '0);
      stage3_clear <= select_clear;
    end
  end

  always_ff @(posedge clk) begin
    stage3_data  <= selected_data;
    stage3_epoch <= selected_epoch | {8'h00, select_row & {7{select_clear}}, 1'b0};
  end

  assign stage3_row = stage3_epoch[7:1];

  // Window check against the play pointer
  logic [15:0] distance;
  logic        window_late;
  logic        window_accept;

  assign distance      = stage3_epoch - window_pointer;
  assign window_late   = (distance == 16'd0) | distance[15];
  assign window_accept = !window_late && (distance <= 16'd256);

  // --------------------------------------------------------------------------
  // Stage 4, read data to write data
  // --------------------------------------------------------------------------

  logic        stage4_write;
  logic        stage4_keep;
  logic        forward_hit;
  logic [6:0]  stage4_row;
  logic [63:0] stage4_word;
  logic [63:0] forward_value;
  logic [63:0] read_data;
  logic [63:0] operand;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_write <= 1'b0;
      late_drop    <= 1'b0;
      early_drop   <= 1'b0;
    end else begin
      stage4_write <= stage3_valid & (stage3_clear | window_accept);
      late_drop    <= stage3_valid & !stage3_clear & window_late;
      early_drop   <= stage3_valid & !stage3_clear & !window_late & !window_accept;
    end
  end

  // The forward select is decided here from stage 3 and 4 flops, so the
  // loop from read data to write data holds only the mux and the adder.
  assign forward_hit = stage3_valid & stage4_write & (stage3_row == stage4_row);

  always_ff @(posedge clk) begin
    stage4_keep   <= !stage3_clear;
    stage4_row    <= stage3_row;
    stage4_word   <= stage3_data;
    forward_value <= write_data;
  end

  // One select flop per byte of the word, because a single flop misses setup
  // driving all 64 mux selects along the write port. keep goes on the always
  // block, where it reaches the flop cell and stops synthesis from merging the
  // equal copies back into one. On the variable it does not.
  for (genvar slice = 0; slice < 8; slice++) begin : g_forward
    logic stage4_forward;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        stage4_forward <= 1'b0;
      else
        stage4_forward <= forward_hit;
    end

    assign operand[8*slice +: 8] = stage4_forward ? forward_value[8*slice +: 8] : read_data[8*slice +: 8];
  end

  assign row_value = operand;

  // Per 16-bit lane; a clear writes zero
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    saturating_adder u_adder (
      .augend (operand[16*lane +: 16]),
      .addend (stage4_word[16*lane +: 16]),
      .keep   (stage4_keep),
      .result (write_data[16*lane +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // Bank SRAM
  // --------------------------------------------------------------------------

  // Read address from stage 3 flops and write port from stage 4 logic only,
  // because both SRAM clocks run early of the core flops.
  accumulator_ram u_ram (
    .read_clk      (clk),
    .read_enable   (stage3_valid),
    .read_address  (stage3_row),
    .read_data     (read_data),
    .write_clk     (clk),
    .write_enable  (stage4_write),
    .write_address (stage4_row),
    .write_data    (write_data)
  );

endmodule
