// ============================================================================
// tiehix1_asap7_75t_r.v : simulation model of the kit's TIEHIx1 tie cell
// ============================================================================

module TIEHIx1_ASAP7_75t_R (
  output H
);

  assign H = 1'b1;

endmodule
