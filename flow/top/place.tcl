# ============================================================================
# place.tcl : port buffers, design repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/3_gplace.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_flow_sdc
set_flow_parasitics
set_flow_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en and test_mode reach every scan flop, clock gate and partition. The
# repair inside timing-driven global placement strung scan_en into one serial
# chain of about 60 buffers that reached u_port3 after 2.87 ns. Those buffers
# are removed, and both nets get a placed tree after the port buffers.
proc tree_buffers {port} {
    set block [ord::get_db_block]
    set buffers {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

foreach port {scan_en test_mode} {
    set buffers [tree_buffers $port]
    if {[llength $buffers]} { remove_buffers {*}$buffers }
}

# Every switching pin gets a buffer, the PHY pins too, whose nets run
# straight to a partition pin. Each buffer is placed at its pin and lands in
# the band of rows between the die edge and the partition, and the PHY
# buffers and their nets then stay as they are.
buffer_ports -inputs -outputs
set_dont_touch [get_nets [straight_nets]]
set_dont_touch [get_cells [straight_buffers]]

# Loads are grouped in square bins, one bin size a level, and each group of
# at most fanout loads is driven by a buffer placed near its centroid.
set test_tree_levels {
    {10  24 BUFx4f_ASAP7_75t_L}
    {40  12 BUFx12f_ASAP7_75t_L}
    {160  8 BUFx16f_ASAP7_75t_L}
}

proc build_test_tree {port levels} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set net [get_nets [[[$input_buffer findITerm Y] getNet] getName]]
    set level 0
    foreach setting $levels {
        lassign $setting bin fanout cell
        set bins {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set key [expr {int($x / ($bin * $dbu))}],[expr {int($y / ($bin * $dbu))}]
            dict lappend bins $key [list $pin $x $y]
        }
        if {[dict size $bins] == 1 && [llength [lindex [dict values $bins] 0]] <= $fanout} break

        dict for {key loads} $bins {
            set loads [lsort -integer -index 1 $loads]
            set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
            set size [expr {([llength $loads] + $groups - 1) / $groups}]
            for {set first 0} {$first < [llength $loads]} {incr first $size} {
                set group [lrange $loads $first [expr {$first + $size - 1}]]
                set pins {}
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load pin x y
                    lappend pins $pin
                    incr sum_x $x
                    incr sum_y $y
                }
                set center_x [expr {$sum_x / double([llength $group])}]
                set center_y [expr {$sum_y / double([llength $group])}]

                # The load nearest the centroid, because a centroid of both
                # arms can fall in the notch
                set nearest {}
                foreach load $group {
                    lassign $load pin x y
                    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                    }
                }
                set location [lrange $nearest 1 2]
                insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location \
                    -buffer_name ${port}_tree${level}_ -net_name ${port}_tree${level}_n_
            }
        }
        incr level
    }
}

build_test_tree scan_en   $test_tree_levels
build_test_tree test_mode $test_tree_levels

# A net of more than 32 loads is split into a buffer tree. In run route-7 a
# buffer drove 116 loads of port_south's read multiplexer over one long
# tree, and the finish stage's new detailed route took their slew from 207
# to 343 ps at SS, over the 320 ps limit, with the same wire capacitance.
# The top's tree of route-8 had 330 nets of more than 24 loads, up to 104.
set_max_fanout 32 [current_design]
repair_design

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# optimize_mirroring is left out: two builds of one commit flipped two
# cells differently after it (runs exp-b and route-7), and nothing else in
# the placement differed.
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

# Setup slack of each path group; crossings and reset bounds form "path delay".
# Each search frees the paths of the one before, so slacks are read at once.
# The free test pins reach every domain at once and bind only the flow, so a
# second table leaves them out.
proc group_slacks {groups from} {
    set lines {}
    foreach group $groups {
        set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 {*}$from]
        if {[llength $worst] == 0} continue
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0 {*}$from] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
        }
        lappend lines [format "%-14s  %10.1f  %10.1f  %8d" $group $wns $tns $failing]
    }
    return $lines
}

set groups {}
foreach clock [all_clocks] { lappend groups [get_name $clock] }
lappend groups {path delay} {gated clock} asynchronous
set functional_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {scan_en test_mode}} { lappend functional_inputs $port }
}
set summary [group_slacks $groups {}]
set functional [group_slacks $groups [list -from [concat [all_registers] $functional_inputs]]]

# Cells without taps, end caps and macros; utilisation counts them all over
# the L-shaped core
set cells 0
set cell_area 0
set macro_area 0
set all_area 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
}

set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set next [$points get [expr {($index + 1) % [$points size]}]]
    set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
}
set core_area [expr {abs($twice) / 2 / $dbu / $dbu}]

set file [open $reports/3_place_summary.txt w]
puts $file "saponite after detailed placement (flow/top/place.tcl), slow corner, ideal clocks"
puts $file ""
puts $file "All paths"
puts $file [format "%-14s  %10s  %10s  %8s" group "WNS (ps)" "TNS (ps)" failing]
foreach line $summary { puts $file $line }
puts $file ""
puts $file "Paths that start at registers, macros and functional inputs"
puts $file [format "%-14s  %10s  %10s  %8s" group "WNS (ps)" "TNS (ps)" failing]
foreach line $functional { puts $file $line }
puts $file ""
puts $file [format "cells          %8d" $cells]
puts $file [format "flops          %8d" $flops]
puts $file [format "cell area      %8.1f um2" $cell_area]
puts $file [format "macro area     %8.1f um2" $macro_area]
puts $file [format "core area      %8.1f um2" $core_area]
puts $file [format "utilisation    %8.1f %%" [expr {100.0 * $all_area / $core_area}]]
puts $file [format "SLVT share     %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $file

write_db  $::env(STAGE_DIR)/3_place.odb
write_def $::env(STAGE_DIR)/3_place.def
