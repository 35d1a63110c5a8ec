# ============================================================================
# eco_reroute.tcl : the eco stage's full detailed route, in a session of its
# own
# ============================================================================

# eco.tcl leaves 6_eco_reroute.odb when the route of the changed nets stops
# or ends with markers, with every signal wire gone and the guides kept. The
# router keeps its copy of the design within a session (droute.tcl), so the
# route that lays every wire again runs here, as the finish stage's does.

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/supply.tcl
source $::env(FLOW_DIR)/common/droute.tcl

set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
read_db $stage_dir/6_eco_reroute.odb

set_routing_layers -signal M2-M7 -clock M4-M7
file delete -force $reports/6_eco_drc.rpt {*}[glob -nocomplain $reports/6_eco_drc.rpt-*.rpt]
set stopped [route_in_detail $reports/6_eco_drc.rpt 10 64]
if {[llength $stopped]} { error "the eco stage's full route stopped on DRT-1231 at [join $stopped {, }]" }
if {[detailed_route_num_drvs] > 0} {
    error "[detailed_route_num_drvs] violations left by the eco route after every signal wire was laid again"
}

# The router writes no marker file for a clean route
close [open $reports/6_eco_drc.rpt w]
join_supply_pins

set file [open $reports/6_eco_summary.txt a]
puts $file "full route in a new session (flow/top/eco_reroute.tcl): no violation left"
close $file

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }
write_final_database $stage_dir
file delete $stage_dir/6_eco_reroute.odb
