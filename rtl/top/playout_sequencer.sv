// ============================================================================
// playout_sequencer.sv : play pointer, epoch clears and clear sweep
// ============================================================================

module playout_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        time_tick,
  input  logic [15:0] time_epoch,
  input  logic [7:0]  latency,

  output logic [7:0]  clear_request,
  output logic [6:0]  clear_row,
  output logic        clear_issued,
  output logic        clear_played,

  output logic [15:0] play_pointer,
  output logic [15:0] window_pointer,
  output logic        window_open,

  output logic        sweep_done,
  output logic        sweep_write,
  output logic [7:0]  sweep_address
);

  // --------------------------------------------------------------------------
  // Clear sweep
  // --------------------------------------------------------------------------

  logic [8:0] sweep_count;
  logic       sweeping_banks;

  assign sweep_done     = sweep_count[8];
  assign sweeping_banks = !sweep_count[8] && !sweep_count[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
      sweep_write <= 1'b0;
    end else begin
      if (!sweep_done) begin
        sweep_count <= sweep_count + 9'd1;
      end
      sweep_write <= !sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    sweep_address <= sweep_count[7:0];
  end

  // --------------------------------------------------------------------------
  // Target
  // --------------------------------------------------------------------------

  logic        tick;
  logic [15:0] tick_epoch;
  logic [15:0] target;
  logic [15:0] tick_target;
  logic        target_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= time_tick;
    end
    tick_epoch <= time_epoch;
  end

  assign tick_target = tick_epoch - {8'h00, latency};

  // --------------------------------------------------------------------------
  // Play pointer
  // --------------------------------------------------------------------------

  logic [15:0] difference;
  logic [15:0] next_epoch;
  logic        behind;
  logic        due;
  logic [1:0]  holdoff;
  logic        issue;

  assign difference = target - play_pointer;
  assign next_epoch = play_pointer + 16'd1;

  // Behind and due are registered, so they lag a change of the target or
  // the pointer by one cycle. The holdoff covers the pointer and
  // target_changed covers the target, so a clear is judged "played" against
  // the target that stands when it issues.
  assign issue = window_open && behind && !target_changed && (holdoff == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target         <= 16'd0;
      play_pointer   <= 16'd0;
      window_open    <= 1'b0;
      target_changed <= 1'b0;
      behind         <= 1'b0;
      due            <= 1'b0;
      holdoff        <= 2'd0;
    end else begin
      target_changed <= tick && sweep_done;
      behind         <= (difference != 16'd0) && !difference[15];
      due            <= (difference == 16'd1);

      // The first tick after the sweep sets the pointer without playing
      if (tick && sweep_done) begin
        target <= tick_target;
        if (!window_open) begin
          play_pointer <= tick_target;
          window_open  <= 1'b1;
        end
      end

      // One clear in every four cycles at most
      if (issue) begin
        play_pointer <= next_epoch;
        holdoff      <= 2'd3;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clear requests
  // --------------------------------------------------------------------------

  // Epoch P + 1 clears banks 4 x e[0] + p, and the sweep clears all eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 8'h00;
      clear_issued  <= 1'b0;
      clear_played  <= 1'b0;
    end else begin
      if (sweeping_banks) begin
        clear_request <= 8'hff;
      end else if (issue) begin
        clear_request <= next_epoch[0] ? 8'hf0 : 8'h0f;
      end else begin
        clear_request <= 8'h00;
      end
      clear_issued <= issue;
      clear_played <= issue && due;
    end
  end

  // The window pointer follows a clear through the banks' select stage, so
  // it changes as the clear enters stage 3
  logic [15:0] pointer_select;

  always_ff @(posedge clk) begin
    clear_row      <= sweeping_banks ? sweep_count[6:0] : next_epoch[7:1];
    pointer_select <= play_pointer;
    window_pointer <= pointer_select;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && sweeping_banks));
    end
  end

endmodule
