// ============================================================================
// source_queue.sv : corner source queue with registered head
// ============================================================================

module source_queue #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [15:0] push_epoch,
  input  logic [1:0]  push_pair,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [15:0] head_epoch,
  output logic [7:0]  head_bank,
  input  logic        pop,

  output logic        credit_return
);

  // The head holds the oldest word and the buffer the DEPTH - 1 behind it
  localparam int BUFFER       = DEPTH - 1;
  localparam int POINTER_BITS = (BUFFER > 1) ? $clog2(BUFFER) : 1;
  localparam int COUNT_BITS   = $clog2(BUFFER + 1);
  localparam int WIDTH        = 64 + 16 + 2;

  logic [WIDTH-1:0]        push_word;
  logic [WIDTH-1:0]        buffer_word [BUFFER];
  logic [WIDTH-1:0]        candidate;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    buffer_empty;
  logic                    head_take;
  logic                    to_buffer;
  logic                    from_buffer;

  assign push_word    = {push_data, push_epoch, push_pair};
  assign buffer_empty = (buffer_count == '0);
  assign head_take    = pop | !head_valid;
  assign from_buffer  = head_take & !buffer_empty;
  assign to_buffer    = push_valid & !(head_take & buffer_empty);
  assign candidate    = buffer_empty ? push_word : buffer_word[read_pointer];

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  // The credit count keeps the entry at the write pointer free while a word
  // is pushed, so it is loaded even when the word goes straight to the head.
  for (genvar i = 0; i < BUFFER; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && (write_pointer == POINTER_BITS'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_word;
    end

    assign buffer_word[i] = entry;
  end

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(BUFFER - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (to_buffer) begin
        write_pointer <= step(write_pointer);
      end
      if (from_buffer) begin
        read_pointer <= step(read_pointer);
      end
      if (to_buffer && !from_buffer) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (!to_buffer && from_buffer) begin
        buffer_count <= buffer_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid <= !buffer_empty | push_valid;
      end
      credit_return <= pop;
    end
  end

  // Bank 4 x e[0] + p, decoded on the way in so that the head requests from flops
  logic [63:0] candidate_data;
  logic [15:0] candidate_epoch;
  logic [1:0]  candidate_pair;

  assign {candidate_data, candidate_epoch, candidate_pair} = candidate;

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_data  <= candidate_data;
      head_epoch <= candidate_epoch;
      head_bank  <= 8'b1 << {candidate_epoch[0], candidate_pair};
    end
  end

  // No pop from an empty head, no push into a full queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (!to_buffer || from_buffer || (buffer_count < COUNT_BITS'(BUFFER)));
      assert (buffer_empty || head_valid);
    end
  end

endmodule
