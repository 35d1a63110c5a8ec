# ============================================================================
# finish.tcl : timing repair on extracted parasitics and a new route
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/supply.tcl
source $::env(FLOW_DIR)/common/droute.tcl

read_db $::env(STAGE_DIR)/5_route.odb
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file delete $reports/6_finish_drc.rpt

# The routed parasitics come from a session of their own, because extraction
# drops the router's patches from the database that it reads
read_routed_timing $stage_dir/5_route.spef
set_flow_parasitics
set_flow_dont_use

source $::env(FLOW_DIR)/top/report.tcl
set before [slack_table {slow fast} $::own_groups]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Paths that still fail on extracted parasitics are repaired in place. Only
# new and resized cells are legalised, so every other cell keeps its place.
# The limit is taken 30 ps under the library's 320 ps for the repair, and
# setup and hold keep 30 and 10 ps in hand, because the detailed route that
# follows lays every signal wire again (as at the ports). In route-10 that
# route took bank 1's read-add-write loop from +5.2 ps to -21.0 ps. In
# release-2 it left 3 hold paths at FF under zero (worst -3.7 ps) from a
# 4 ps margin, a move of up to 7.7 ps, which the eco stage then had to
# repair and route.
set_max_transition 290 [current_design]
set failing_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max 0]]
set failing_hold  [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max 0]]
set slews [sta::max_slew_violation_count]
puts "on extracted parasitics: $failing_setup setup and $failing_hold hold failures, $slews slew violations"

# Nets that the detailed router left with a marker are routed again
set marker_nets {}
foreach report [lsort [glob -nocomplain $reports/5_route_drc.rpt]] {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] { dict set marker_nets $name 1 }
    close $file
}
set marker_nets [dict keys $marker_nets]
puts "nets with router markers: [llength $marker_nets] $marker_nets"

set eco [expr {$::env(SAPONITE_ECO) && $failing_setup + $failing_hold + $slews + [llength $marker_nets] > 0}]
if {$eco} {
    remove_fillers
    # The incremental global route below runs at full capacity, as in
    # release-7, whose finish route of 55,639 nets ended with 0 markers and
    # whose finish database trial tri-7b completed; the eco stage sets the
    # design's capacity (record 2.43)
    set_routing_layers -signal M2-M7 -clock M4-M7

    set before_masters {}
    foreach inst [$block getInsts] { dict set before_masters [$inst getName] [[$inst getMaster] getName] }

    # Margins in hand for the wires that the route lays again, which move
    # slack by a few ps
    global_route -start_incremental
    set_max_fanout 32 [current_design]
    repair_design -slew_margin 10 -verbose
    repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 10 -verbose

    # New cells stay one site clear of their neighbours, because an abutting
    # cell can block a neighbour's pin access (DRT-1231)
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $changed] > 0} { set_placement_padding -instances [get_cells $changed] -left 1 -right 1 }
    # As at global route, a repeater laid over a partition or a channel
    # may need to move far to its row
    detailed_placement -max_displacement {100 100}
    if {[llength $changed] > 0} { set_placement_padding -instances [get_cells $changed] -left 0 -right 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }

    source $::env(FLOW_DIR)/common/fill.tcl
    place_fill

    # Every signal wire goes, the guides stay, and only the nets that the
    # repair touched are routed again globally. Keeping the other wires, the
    # router of route-10 ripped up kept nets beside the new cells and stopped
    # on a broken one (DRT-0206, node_data[90]) after 10 minutes.
    set rerouted [destroy_signal_wires]
    puts "cells changed: [llength $changed], signal nets routed again: $rerouted"

    global_route -end_incremental -congestion_report_file $reports/6_finish_congestion.rpt
    # One route: a route that stops is not run again in the same session
    # (droute.tcl), and with every signal wire gone no kept wire can block
    # a pin
    set stopped [route_in_detail $reports/6_finish_drc.rpt 10 64]
    if {[llength $stopped]} { error "the finish stage's route stopped on DRT-1231 at [join $stopped {, }]" }
}

set file [open $reports/6_finish_summary.txt w]
puts $file "saponite timing ECO on extracted parasitics (flow/top/finish.tcl)"
puts $file ""
puts $file "Slack before the ECO, extracted parasitics of the detailed route"
foreach line $before { puts $file $line }
puts $file ""
puts $file "failing endpoints: $failing_setup setup, $failing_hold hold; slew violations: $slews"
puts $file "nets with router markers: [llength $marker_nets]"
if {$eco} {
    puts $file "repaired and routed again: [llength $changed] cells new or resized,\
                $rerouted signal nets routed again in detail,\
                one detailed route, [detailed_route_num_drvs] violations left"
} else {
    puts $file "no repair (TOP_ECO=$::env(SAPONITE_ECO))"
}
close $file

join_supply_pins

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# The eco stage takes the database with its own extraction
write_db $stage_dir/6_finish.odb
