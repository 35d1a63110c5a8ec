# ============================================================================
# views.tcl : abstract LEF and Liberty of the placed port
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/3_place.odb
set level $::env(STAGE_LEVEL)

# write_timing_model would add the SDC's input driving cell to every arc,
# including the clock's, so the command is a no-op while the SDC is read
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_flow_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_flow_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing view of this session's corner
# ----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $::env(STAGE_DIR)/3_place_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/3_place.lef
}
