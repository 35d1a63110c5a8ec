# ============================================================================
# setup.tcl : cell and macro views of a top stage
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# Partition views of each stage corner; the SRAMs have a typical view only
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach library $::env(SAPONITE_MACRO_LIBS_[string toupper $corner]) {
        read_liberty {*}$corner_option $library
    }
}
