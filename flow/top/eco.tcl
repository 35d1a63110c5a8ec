# ============================================================================
# eco.tcl : last timing fixes on the routed top
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/supply.tcl
source $::env(FLOW_DIR)/common/droute.tcl

read_db $::env(STAGE_DIR)/6_finish.odb
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file delete $stage_dir/6_eco_reroute.odb

# The markers of the last route, which the eco route replaces when it runs
file delete $reports/6_eco_drc.rpt
if {[file exists $reports/6_finish_drc.rpt]} { file copy $reports/6_finish_drc.rpt $reports/6_eco_drc.rpt }

read_routed_timing $stage_dir/6_finish.spef
set_flow_parasitics
set_flow_dont_use

source $::env(FLOW_DIR)/top/report.tcl
set before [slack_table {slow fast} $::own_groups]

# ----------------------------------------------------------------------------
# Failures left by the finish stage
# ----------------------------------------------------------------------------

# The finish stage lays every signal wire again after its repair, which
# moves slack by some ps (route-12: one hold path from +4 to -7.4 ps at FF).
# What fails after it is repaired here with the fewest changes, and only the
# nets of the changed cells are routed again.
#
# Setup counts as failing under 15 ps. The core inputs and outputs are timed
# from the register nearest the mean clock arrival (at_mean_arrival), and
# with both corners loaded that is another register than sign-off, which
# loads SS alone, takes: in release-3 the flow read +5.2 ps and sign-off
# +0.8 ps on conv5_epoch[8], all of it the two references' late clock
# arrival, and the registers near the mean spread over 4.8 ps. The 15 ps
# hold 5 ps of target at sign-off, 5 for that spread and 5 for the route.
set setup_margin 15
set failing_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max $setup_margin]]
set failing_hold  [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max 0]]
set slews [sta::max_slew_violation_count]
puts "on extracted parasitics: $failing_setup setup and $failing_hold hold failures, $slews slew violations"

# Signal and clock nets of the placed cells whose outlines come within
# margin_um of a changed cell along its row, or lie in the rows next to it
proc neighbour_nets {block names margin_um} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $dbu)}]
    set bin [expr {2 * $dbu}]
    set index {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            dict lappend index "[$box yMin] $x" $inst
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
            for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
                if {![dict exists $index "$y $x"]} continue
                foreach other [dict get $index "$y $x"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return [dict values $nets]
}

# Nets that the last route left with a marker are routed again
set marker_nets {}
if {[file exists $reports/6_finish_drc.rpt]} {
    set file [open $reports/6_finish_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] { dict set marker_nets $name 1 }
    close $file
}
set marker_nets [dict keys $marker_nets]
puts "nets with router markers: [llength $marker_nets] $marker_nets"

set eco [expr {$::env(SAPONITE_ECO) && $failing_setup + $failing_hold + $slews + [llength $marker_nets] > 0}]
set changed {}
set touched {}
set reroute 0
if {$eco} {
    remove_fillers
    set_flow_route_capacity

    set before_masters {}
    set before_locations {}
    foreach inst [$block getInsts] {
        dict set before_masters [$inst getName] [[$inst getMaster] getName]
        dict set before_locations [$inst getName] [$inst getLocation]
    }

    # Repair. Slew keeps 10 ps in hand on every net. Hold keeps 5 ps on
    # every path, not only on the failing ones, since the route below moves
    # slack by some ps; the finish stage before it has kept 10. At 10 ps
    # here release-7's eco stage buffered 152 endpoints (146 lay between 0
    # and 10 ps at FF on its finish database, 5 under 5 ps) with 153 hold
    # buffers, up to 7 in a 30 by 18 um window, and its route stuck at 312
    # to 316 markers, 306 of them within 10 um of those buffers, which a
    # full reroute did not clear either (records 2.41 and 2.43). Pins are not
    # swapped: the extracted parasitics have no node for a net's new pin, and
    # release-3's swap was timed 11.7 ps better than the 0.4 ps it gained.
    global_route -start_incremental
    set_max_fanout 32 [current_design]
    repair_design -slew_margin 10 -verbose
    # Setup is mended by Vt swap and sizing alone: buffering from the
    # incremental global routes stopped trial top-5 on RSZ-0074 (a route
    # that reached 1 of a net's 2 pins)
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 5 -setup_margin $setup_margin -verbose

    # New cells stay one site clear of their neighbours, because an abutting
    # cell can block a neighbour's pin access (DRT-1231)
    set locked {}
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
    detailed_placement -max_displacement {20 20}
    if {[llength $changed] > 0} { set_placement_padding -instances [get_cells $changed] -left 0 -right 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Nets routed again
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_masters $name]
            && [dict get $before_masters $name] eq [[$inst getMaster] getName]
            && [dict get $before_locations $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    set neighbour_nets [neighbour_nets $block $changed 0.5]
    foreach net $neighbour_nets { dict set touched [$net getName] $net }
    puts "cells changed: [llength $changed], nets routed again: [dict size $touched]"

    source $::env(FLOW_DIR)/common/fill.tcl
    place_fill

    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

    # First the nets routed again alone, around the kept wires. Release-2's
    # eco route (71 new cells, 1,355 nets) stood at 71 markers from its 4th
    # to its 64th iteration, and its iterations from the 5th on took no CPU
    # time: the router left the markers as they were. A route that stops or
    # ends with markers is therefore followed by the finish stage's own
    # route: every signal wire goes, the guides stay, and the router lays
    # them all again (55,213 nets clean in one route in release-2's finish
    # stage). That route runs in a new session, eco_reroute.tcl, which the
    # make recipe starts when this stage leaves 6_eco_reroute.odb, since the
    # router keeps its copy of the design within a session (droute.tcl).
    file delete {*}[glob -nocomplain $reports/6_eco_drc.rpt-*.rpt]
    set stopped [route_in_detail $reports/6_eco_drc.rpt 8 24]
    if {[llength $stopped] || [detailed_route_num_drvs] > 0} {
        if {[llength $stopped]} {
            set why "stopped on DRT-1231 at [join $stopped {, }]"
        } else {
            set why "[detailed_route_num_drvs] markers left"
        }
        set destroyed [destroy_signal_wires]
        puts "route of the changed nets: $why; all $destroyed signal nets are laid again in a new session"
        set route "the changed nets alone ($why), then of all $destroyed signal nets in a new session"
        set reroute 1
    } else {
        set route "the changed nets alone"
        # The router writes no marker file for a clean route
        close [open $reports/6_eco_drc.rpt w]
        join_supply_pins
    }
}

# ----------------------------------------------------------------------------
# Summary and final database
# ----------------------------------------------------------------------------

set file [open $reports/6_eco_summary.txt w]
puts $file "saponite last timing fixes on the routed top (flow/top/eco.tcl)"
puts $file ""
puts $file "Slack before, extracted parasitics of the finish stage's route"
foreach line $before { puts $file $line }
puts $file ""
puts $file "endpoints: $failing_setup under $setup_margin ps of setup, $failing_hold failing hold; slew violations: $slews"
puts $file "nets with router markers: [llength $marker_nets]"
if {$eco} {
    puts -nonewline $file "repaired: [llength $changed] cells new or resized, [dict size $touched] nets routed again globally;\
                           detailed route of $route"
    if {!$reroute} { puts -nonewline $file ", no violation left" }
    puts $file ""
} else {
    puts $file "no repair (TOP_ECO=$::env(SAPONITE_ECO) or nothing fails)"
}
close $file

if {$reroute} {
    write_db $stage_dir/6_eco_reroute.odb
} else {
    set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
    if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }
    write_final_database $stage_dir
}
