# ============================================================================
# handoff.tcl : abstract LEF and Liberty of the routed top
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/6_final.odb
set spef $::env(STAGE_DIR)/6_final.spef

read_spef $spef

# write_timing_model would add the SDC's input driving cell to every arc,
# including the clock's, so the command is a no-op while the SDC is read
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SDC_TEST_PINS) free
read_sdc $::env(STAGE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

read_spef $spef

# ----------------------------------------------------------------------------
# Timing view of this session's corner
# ----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name saponite_$corner -cell_name saponite \
    $::env(STAGE_DIR)/6_final_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/6_final.lef
}
