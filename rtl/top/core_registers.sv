// ============================================================================
// core_registers.sv : core-domain registers of the top node
// ============================================================================

module core_registers #(
  parameter logic [7:0] BASE_REVISION  = 8'd1,
  parameter logic [7:0] METAL_REVISION = 8'd0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            reg_strobe,
  input  logic            reg_write,
  input  logic [3:0]      reg_address,
  input  logic [31:0]     reg_write_data,
  output logic [31:0]     reg_read_data,
  output logic            reg_error,

  output logic [7:0]      latency,
  output logic [7:0][7:0] node_delay,

  input  logic [7:0]      late_drop,
  input  logic [7:0]      early_drop,
  input  logic            clear_issued,
  input  logic            clear_played,

  input  logic            sweep_done,
  input  logic            window_open,
  input  logic [15:0]     play_pointer
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [3:0] LATENCY     = 4'h0;
  localparam logic [3:0] NODE_DELAY0 = 4'h1;
  localparam logic [3:0] NODE_DELAY7 = 4'h8;
  localparam logic [3:0] LATE_DROPS  = 4'h9;
  localparam logic [3:0] EARLY_DROPS = 4'ha;
  localparam logic [3:0] PLAYED      = 4'hb;
  localparam logic [3:0] SKIPPED     = 4'hc;
  localparam logic [3:0] STATUS      = 4'hd;
  localparam logic [3:0] REVISION    = 4'he;

  logic write_strobe;

  assign write_strobe = reg_strobe && reg_write;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 8'd8;
    end else if (write_strobe && (reg_address == LATENCY)) begin
      latency <= reg_write_data[7:0];
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_delay[n] <= 8'd0;
      end else if (write_strobe && (reg_address == NODE_DELAY0 + 4'(n))) begin
        node_delay[n] <= reg_write_data[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Up to eight banks drop in one cycle, so the drops are summed a cycle
  // before they are added. A write in the same cycle as a count wins.
  logic [3:0]  late_sum;
  logic [3:0]  early_sum;
  logic [31:0] late_drops;
  logic [31:0] early_drops;
  logic [31:0] played;
  logic [31:0] skipped;

  function automatic logic [3:0] ones(input logic [7:0] flags);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, flags[i]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_sum  <= 4'd0;
      early_sum <= 4'd0;
    end else begin
      late_sum  <= ones(late_drop);
      early_sum <= ones(early_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_drops  <= 32'd0;
      early_drops <= 32'd0;
      played      <= 32'd0;
      skipped     <= 32'd0;
    end else begin
      if (write_strobe && (reg_address == LATE_DROPS)) begin
        late_drops <= reg_write_data;
      end else begin
        late_drops <= late_drops + {28'd0, late_sum};
      end

      if (write_strobe && (reg_address == EARLY_DROPS)) begin
        early_drops <= reg_write_data;
      end else begin
        early_drops <= early_drops + {28'd0, early_sum};
      end

      if (write_strobe && (reg_address == PLAYED)) begin
        played <= reg_write_data;
      end else if (clear_issued && clear_played) begin
        played <= played + 32'd1;
      end

      if (write_strobe && (reg_address == SKIPPED)) begin
        skipped <= reg_write_data;
      end else if (clear_issued && !clear_played) begin
        skipped <= skipped + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Revision
  // --------------------------------------------------------------------------

  logic [15:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_metal
    revision_bit #(
      .VALUE (METAL_REVISION[b])
    ) u_bit (
      .value (revision[b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_base
    revision_bit #(
      .VALUE (BASE_REVISION[b])
    ) u_bit (
      .value (revision[8 + b])
    );
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  always_comb begin
    reg_read_data = 32'd0;
    reg_error     = 1'b0;
    case (reg_address)
      LATENCY:     reg_read_data = {24'd0, latency};
      LATE_DROPS:  reg_read_data = late_drops;
      EARLY_DROPS: reg_read_data = early_drops;
      PLAYED:      reg_read_data = played;
      SKIPPED:     reg_read_data = skipped;
      STATUS: begin
        reg_read_data = {play_pointer, 14'd0, window_open, sweep_done};
        reg_error     = reg_write;
      end
      REVISION: begin
        reg_read_data = {16'd0, revision};
        reg_error     = reg_write;
      end
      default: begin
        if ((reg_address >= NODE_DELAY0) && (reg_address <= NODE_DELAY7)) begin
          reg_read_data = {24'd0, node_delay[reg_address - NODE_DELAY0]};
        end else begin
          reg_error = 1'b1;
        end
      end
    endcase
  end

endmodule
