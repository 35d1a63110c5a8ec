# ============================================================================
# handoff_sdc.tcl : one mode's constraints as written after the clock tree
# ============================================================================

if {$::env(STAGE_LEVEL) eq "saponite"} {
    source $::env(FLOW_DIR)/top/setup.tcl
} else {
    source $::env(FLOW_DIR)/common/setup.tcl
}

read_db $::env(STAGE_DIR)/6_final.odb

# Sign-off's reading: test pins held by the mode, propagated clocks
unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
