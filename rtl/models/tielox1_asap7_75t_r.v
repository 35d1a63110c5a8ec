// ============================================================================
// tielox1_asap7_75t_r.v : simulation model of the kit's TIELOx1 tie cell
// ============================================================================

module TIELOx1_ASAP7_75t_R (
  output L
);

  assign L = 1'b0;

endmodule
