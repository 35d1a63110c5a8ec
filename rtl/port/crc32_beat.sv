// ============================================================================
// crc32_beat.sv : CRC-32 update over one 64-bit beat
// ============================================================================

module crc32_beat (
  input  logic [31:0] crc,
  input  logic [63:0] data,
  output logic [31:0] crc_next
);

  // ---------------------------------------------------------------------------
  // XOR matrix
  // ---------------------------------------------------------------------------
  // The serial reflected CRC (polynomial 0xEDB88320, data bit 0 first) is
  // linear, so each output bit is the XOR of a fixed set of the 96 inputs.
  // The sets are found at elaboration by feeding one input bit at a time, and
  // each output becomes a balanced XOR tree.
  function automatic logic [31:0] serial_update(logic [31:0] state, logic [63:0] bits);
    for (int i = 0; i < 64; i++)
      state = (state >> 1) ^ ((state[0] ^ bits[i]) ? 32'hEDB8_8320 : 32'h0);
    return state;
  endfunction

  function automatic logic [95:0] build_row(logic [4:0] j);
    logic [95:0] row;
    logic [95:0] unit;
    logic [31:0] column;
    row = '0;
    for (int k = 0; k < 96; k++) begin
      unit   = 96'd1 << k;
      column = serial_update(unit[31:0], unit[95:32]);
      row[k] = column[j];
    end
    return row;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [95:0] ROW = build_row(5'(j));
    assign crc_next[j] = ^(ROW & {data, crc});
  end

endmodule
