# ============================================================================
# saponite.tcl : port rehearsal, metal revision of the die
# ============================================================================

# ----------------------------------------------------------------------------
# Metal revision 0 to 1
# ----------------------------------------------------------------------------

eco_revision_bit metal 0 1
