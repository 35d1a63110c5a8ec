# ============================================================================
# setup.tcl : cell and macro views of a top stage
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# Partition views of the stage corner; the SRAMs have a typical view only
foreach library $::env(SAPONITE_MACRO_LIBS_[string toupper $corner]) {
    read_liberty $library
}
