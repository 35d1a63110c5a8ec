// ============================================================================
// saturating_adder.sv : 16-bit signed add clamped to the lane range
// ============================================================================

module saturating_adder (
  input  logic [15:0] augend,
  input  logic [15:0] addend,
  input  logic        keep,
  output logic [15:0] result
);

  // Kogge-Stone carries, so that the overflow select is ready after four
  // prefix levels instead of the ripple that a plain add maps to.
  logic [15:0] generate_bit;
  logic [15:0] propagate_bit;
  logic [15:0] group_generate [5];
  logic [15:0] group_propagate [5];
  logic [15:0] carry;
  logic [15:0] sum;
  logic        positive_overflow;
  logic        negative_overflow;

  assign generate_bit  = augend & addend;
  assign propagate_bit = augend ^ addend;

  assign group_generate[0]  = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 16; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_generate[level+1][i]  = group_generate[level][i]
                                           | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i]  = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // Carry into bit i is the group generate of bits i-1 to 0
  assign carry = {group_generate[4][14:0], 1'b0};
  assign sum   = propagate_bit ^ carry;

  // Both operands of one sign and a carry into the sign bit of the other
  assign positive_overflow = !augend[15] && !addend[15] && carry[15];
  assign negative_overflow = augend[15] && addend[15] && !carry[15];

  always_comb begin
    if (positive_overflow) begin
      result = 16'h7fff;
    end else if (negative_overflow) begin
      result = 16'h8000;
    end else begin
      result = sum & {16{keep}};
    end
  end

endmodule
