# ============================================================================
# place.tcl : port buffers, design repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/3_gplace.odb
set block [ord::get_db_block]

read_flow_sdc
set_flow_parasitics
set_flow_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every switching port, so the top sees one known pin load and
# drive, then slew, capacitance and fanout repair
buffer_ports -inputs -outputs
# A net of more than 32 loads is split into a buffer tree. In run route-7 a
# buffer drove 116 loads of port_south's read multiplexer over one long tree;
# the finish stage's new detailed route took their slew from 207 to 343 ps
# at SS, over the 320 ps limit, with the same wire capacitance. Smaller nets
# keep the spread of such a reroute small.
set_max_fanout 32 [current_design]
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# optimize_mirroring is left out, as at the top: it set two cells' orientation
# differently in two builds of one commit (runs repeat-1, exp-b)
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(STAGE_DIR)/reports

report_checks -path_delay max -group_path_count 5 -fields {fanout slew capacitance} \
    -format full_clock > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Setup slack of each path group. Crossings and reset bounds form the group
# "path delay". Each search frees the paths of the one before, so slacks are
# read at once.
# A path's depth counts the cells after its startpoint, buffers included.
set summary {}
set worst_paths {}
foreach group {core_clk phy_rx_clk phy_tx_clk ring_clk {path delay} {gated clock}} {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {[llength $worst] == 0} {
        lappend summary [format "%-12s  %10s  %10s  %8s" $group - - -]
        continue
    }
    set path [lindex $worst 0]
    set wns [get_property $path slack]
    set depth 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
    }
    lappend worst_paths [format "%-12s  %4d  %s -> %s" $group $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    lappend summary [format "%-12s  %10.1f  %10.1f  %8d" $group $wns $tns $failing]
}

# Taps and end caps count in the utilisation only
set cells 0
set cell_area 0
set all_area 0
set slvt 0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set all_area [expr {$all_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

set file [open $reports/3_place_summary.txt w]
puts $file "$::env(STAGE_LEVEL) after detailed placement (flow/port/place.tcl), slow corner, ideal clocks"
puts $file ""
puts $file [format "%-12s  %10s  %10s  %8s" group "WNS (ps)" "TNS (ps)" failing]
foreach line $summary { puts $file $line }
puts $file ""
puts $file [format "%-12s  %4s  %s" group cells "worst path"]
foreach line $worst_paths { puts $file $line }
puts $file ""
puts $file [format "cells          %8d" $cells]
puts $file [format "cell area      %8.1f um2" $cell_area]
puts $file [format "core area      %8.1f um2" $core_area]
puts $file [format "utilisation    %8.1f %%" [expr {100.0 * $all_area / $core_area}]]
puts $file [format "SLVT share     %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $file

write_db $::env(STAGE_DIR)/3_place.odb
