// ============================================================================
// revision_bit.sv : metal-programmable revision bit
// ============================================================================

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells are kept, so a change of one via or metal shape moves the
  // bit from one to the other
  (* keep *) TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
