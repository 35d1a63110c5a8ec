# ============================================================================
# route.tcl : filler cells and detailed route of the top
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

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

set_routing_layers -signal M2-M7 -clock M4-M7

# The finish stage reroutes every net that this report names, so a report
# left from an earlier run must not stand
file delete -force $reports/5_route_drc.rpt
detailed_route \
    -output_drc           $reports/5_route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      64 \
    -verbose              1

set antenna_nets [check_antennas -report_file $reports/5_route_antennas.rpt]

set file [open $reports/5_route_summary.txt w]
puts $file "saponite after detailed route (flow/top/route.tcl)"
puts $file ""
puts $file [format "DRC violations  %6d" [detailed_route_num_drvs]]
puts $file [format "antenna nets    %6d" $antenna_nets]
close $file
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

write_db $::env(STAGE_DIR)/5_route.odb
