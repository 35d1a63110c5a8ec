// ============================================================================
// delay_line_control.sv : delay-line accesses and node output registers
// ============================================================================

module delay_line_control (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                sweep_write,
  input  logic [7:0]          sweep_address,

  input  logic                clear_issued,
  input  logic                clear_played,
  input  logic [15:0]         play_pointer,
  input  logic [7:0][63:0]    row_value,
  input  logic [7:0][7:0]     node_delay,

  output logic                line_enable,
  output logic                line_write,
  output logic [3:0][7:0]     line_address,
  output logic [3:0][63:0]    line_write_data,
  input  logic [3:0][63:0]    line_read_data,

  output logic                node_valid,
  output logic [15:0]         node_epoch,
  output logic [255:0]        node_data
);

  // --------------------------------------------------------------------------
  // Clear pipeline
  // --------------------------------------------------------------------------

  // A clear issued in cycle x reaches bank stage 4 in x + 4, where its row
  // value is captured. The play pointer still holds its epoch then, because
  // the next clear issues in x + 4 at the earliest.
  logic        issued_stage2;
  logic        issued_stage3;
  logic        issued_stage4;
  logic        played_stage2;
  logic        played_stage3;
  logic        played_stage4;
  logic        phase_write;
  logic        phase_even;
  logic        phase_odd;
  logic        phase_output;
  logic        played_hold;
  logic [15:0] epoch_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_stage2 <= 1'b0;
      issued_stage3 <= 1'b0;
      issued_stage4 <= 1'b0;
      phase_write   <= 1'b0;
      phase_even    <= 1'b0;
      phase_odd     <= 1'b0;
      phase_output  <= 1'b0;
    end else begin
      issued_stage2 <= clear_issued;
      issued_stage3 <= issued_stage2;
      issued_stage4 <= issued_stage3;
      phase_write   <= issued_stage4;
      phase_even    <= phase_write && played_hold;
      phase_odd     <= phase_even;
      phase_output  <= phase_odd;
    end
  end

  always_ff @(posedge clk) begin
    played_stage2 <= clear_played;
    played_stage3 <= played_stage2;
    played_stage4 <= played_stage3;
    if (issued_stage4) begin
      played_hold <= played_stage4;
      epoch_hold  <= play_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM controls
  // --------------------------------------------------------------------------

  // Every clear writes its word at the epoch address first, so that a delay
  // of zero reads the epoch itself. The two reads follow in the next cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_enable <= 1'b0;
      line_write  <= 1'b0;
    end else begin
      line_enable <= sweep_write || issued_stage4 || (phase_write && played_hold) || phase_even;
      line_write  <= sweep_write || issued_stage4;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_line
    always_ff @(posedge clk) begin
      if (sweep_write) begin
        line_address[p] <= sweep_address;
      end else if (issued_stage4) begin
        line_address[p] <= play_pointer[7:0];
      end else if (phase_write) begin
        line_address[p] <= epoch_hold[7:0] - node_delay[2*p];
      end else begin
        line_address[p] <= epoch_hold[7:0] - node_delay[2*p+1];
      end
    end
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sweep_write || issued_stage4),
    .test_mode (test_mode),
    .gated_clk (data_clock)
  );

  for (genvar p = 0; p < 4; p++) begin : g_data
    always_ff @(posedge data_clock) begin
      if (sweep_write) begin
        line_write_data[p] <= 64'd0;
      end else if (play_pointer[0]) begin
        line_write_data[p] <= row_value[4+p];
      end else begin
        line_write_data[p] <= row_value[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Node outputs
  // --------------------------------------------------------------------------

  // The even samples load a cycle ahead of the odd ones and of node_valid.
  logic even_clock;
  logic odd_clock;

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (phase_odd),
    .test_mode (test_mode),
    .gated_clk (even_clock)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (phase_output),
    .test_mode (test_mode),
    .gated_clk (odd_clock)
  );

  logic [3:0][31:0] even_sample;
  logic [3:0][31:0] odd_sample;

  always_ff @(posedge even_clock) begin
    for (int p = 0; p < 4; p++) begin
      even_sample[p] <= line_read_data[p][31:0];
    end
  end

  always_ff @(posedge odd_clock) begin
    for (int p = 0; p < 4; p++) begin
      odd_sample[p] <= line_read_data[p][63:32];
    end
    node_epoch <= epoch_hold;
  end

  for (genvar p = 0; p < 4; p++) begin : g_node
    assign node_data[64*p +: 64] = {odd_sample[p], even_sample[p]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= phase_output;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sweep_write && issued_stage4));
      assert (!(issued_stage4 && (phase_write || phase_even)));
      assert (!(issued_stage4 && (clear_issued || issued_stage2 || issued_stage3)));
    end
  end

endmodule
