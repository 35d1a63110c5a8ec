# ============================================================================
# orfs.mk : ORFS synthesis settings shared by every level
# ============================================================================

export PLATFORM              = asap7
export SYNTH_HDL_FRONTEND    = slang
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Corner and threshold voltages
# ----------------------------------------------------------------------------

# The first Vt named gives the flops, tie cells and clock buffers.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT

# dfflibmap reads one Liberty file, so the flops come from LVT alone
export DFF_LIB_FILE          = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) is slow at the slow corner
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 4096
