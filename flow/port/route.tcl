# ============================================================================
# route.tcl : filler cells and detailed route of a port
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/5_grt.odb
set reports $::env(STAGE_DIR)/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/fill.tcl
place_fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6

detailed_route \
    -output_drc           $reports/5_route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      64 \
    -verbose              1

set antenna_nets [check_antennas -report_file $reports/5_route_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

write_db $::env(STAGE_DIR)/5_route.odb
