# ============================================================================
# offsets.tcl : latency-group offsets from placed slack intervals
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/3_place.odb
set block [ord::get_db_block]

read_flow_sdc
set_flow_parasitics
estimate_parasitics -placement

# Offsets made of cell delays shrink to about 55% at FF, so a hold bound
# read at FF allows 1 / 0.55 times as much latency at SS.
set fast_ratio 0.55
set groups     3
set search     4

# ----------------------------------------------------------------------------
# Sinks and their data pins
# ----------------------------------------------------------------------------

# Every flop and partition stays in G0 at zero latency, so only the SRAM
# clock pins move.
set sinks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend sinks [$inst getName]/rclk [$inst getName]/wclk }
        fakeram_256x64     { lappend sinks [$inst getName]/clk }
    }
}
set sinks [lsort -dictionary $sinks]

# The bank's read pins belong to rclk and its write pins to wclk
proc sink_of {pin} {
    if {[sta::object_type $pin] ne "Pin"} { return G0 }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    switch [get_property $inst ref_name] {
        fakeram_256x64     { return $name/clk }
        fakeregfile_128x64 {
            return $name/[expr {[string match r* [get_property $pin lib_pin_name]] ? "rclk" : "wclk"}]
        }
    }
    return G0
}

set g0_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
    if {[sink_of $pin] eq "G0"} { lappend g0_starts $pin }
}

# ----------------------------------------------------------------------------
# Timing constraint graph
# ----------------------------------------------------------------------------

# Each arc reads l(to) - l(from) <= bound. A setup path from A to B with
# slack S gives l(A) - l(B) <= S, a hold path with slack H at FF gives
# l(B) - l(A) <= H / fast_ratio.
set arcs {}
proc add_arc {launch capture check slack} {
    global arcs fast_ratio
    if {$check eq "setup"} {
        dict lappend arcs $capture [list $launch $slack]
    } else {
        dict lappend arcs $launch [list $capture [expr {$slack / $fast_ratio}]]
    }
}

proc worst_by_sink {paths side} {
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        set sink [sink_of [get_property $path $side]]
        if {![dict exists $worst $sink] || $slack < [dict get $worst $sink]} {
            dict set worst $sink $slack
        }
    }
    return $worst
}

set table {}
foreach sink $sinks {
    set inst [get_cells [file dirname $sink]]
    set clock_pin [get_pins $sink]
    set data_pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[sink_of $pin] eq $sink && $pin ne $clock_pin} { lappend data_pins $pin }
    }

    foreach {check corner delay} {setup slow max hold fast min} {
        set into [find_timing_paths -from $g0_starts -to $data_pins -corner $corner \
            -path_delay $delay -group_path_count 1]
        foreach path $into {
            set slack [get_property $path slack]
            add_arc G0 $sink $check $slack
            dict set table $sink $check in $slack
        }
        set from [find_timing_paths -from $clock_pin -corner $corner -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1]
        dict for {other slack} [worst_by_sink $from endpoint] {
            add_arc $sink $other $check $slack
            if {$other eq "G0"} { dict set table $sink $check out $slack }
        }
    }
}

# ----------------------------------------------------------------------------
# Latencies and slack intervals
# ----------------------------------------------------------------------------

# Members of a cluster share one latency; G0 is pinned at zero.
proc cluster_of {node} {
    global cluster
    return [dict get $cluster $node]
}

proc interval {name} {
    global arcs cluster latency
    if {$name eq "G0"} { return [list 0.0 0.0] }
    set low -1e9
    set high 1e9
    dict for {node list} $arcs {
        foreach arc $list {
            lassign $arc other bound
            set from [cluster_of $node]
            set to [cluster_of $other]
            if {$from eq $name && $to eq $name} {
                if {$bound < 0} { set high -1e9 }
            } elseif {$from eq $name} {
                set low [expr {max($low, [dict get $latency $to] - $bound)}]
            } elseif {$to eq $name} {
                set high [expr {min($high, [dict get $latency $from] + $bound)}]
            }
        }
    }
    return [list $low $high]
}

# Each free cluster goes to the middle of its interval until none moves,
# which spreads the slack evenly as the skew schedule does.
proc schedule {} {
    global latency
    for {set pass 0} {$pass < 500} {incr pass} {
        set moved 0.0
        dict for {name value} $latency {
            if {$name eq "G0"} continue
            lassign [interval $name] low high
            set middle [expr {($low + $high) / 2}]
            set moved [expr {max($moved, abs($middle - $value))}]
            dict set latency $name $middle
        }
        if {$moved < 0.01} break
    }
}

set cluster [dict create G0 G0]
set latency [dict create G0 0.0]
foreach sink $sinks {
    dict set cluster $sink $sink
    dict set latency $sink 0.0
}
schedule

set report [open $::env(STAGE_DIR)/reports/3_place_offsets.txt w]
puts $report "saponite latency-group offsets from the placed slack intervals (flow/top/offsets.tcl)"
puts $report ""
puts $report "Slack of each SRAM clock pin against G0 at zero latency (ps), placed, ideal clocks"
puts $report "setup at SS, hold at FF; in: paths into the pin's data inputs, out: paths from it"
puts $report ""
puts $report [format "%-28s  %9s  %9s  %9s  %9s  %17s  %9s" sink "setup in" "setup out" \
    "hold in" "hold out" "slack interval" latency]
foreach sink $sinks {
    set row [format "%-28s" $sink]
    foreach {check side} {setup in setup out hold in hold out} {
        set value [expr {[dict exists $table $sink $check $side] ? [format %9.1f [dict get $table $sink $check $side]] : "none"}]
        append row [format "  %9s" $value]
    }
    lassign [interval $sink] low high
    append row [format "  %8.1f %8.1f  %9.1f" $low $high [dict get $latency $sink]]
    puts $report $row
}

# ----------------------------------------------------------------------------
# Greedy clustering
# ----------------------------------------------------------------------------

proc merge_gain {first second} {
    lassign [interval $first] first_low first_high
    lassign [interval $second] second_low second_high
    set overlap [expr {min($first_high, $second_high) - max($first_low, $second_low)}]
    set range [expr {max($first_high, $second_high) - min($first_low, $second_low)}]
    return [list [expr {$overlap - ($range - $overlap)}] $overlap]
}

puts $report ""
puts $report "Merges, largest gain first"
while {[dict size $latency] > $groups} {
    set order [lsort -real -stride 2 -index 1 $latency]
    set best {}
    for {set index 0} {$index < [llength $order] / 2} {incr index} {
        set first [lindex $order [expr {2 * $index}]]
        for {set next [expr {$index + 1}]} {$next <= $index + $search && $next < [llength $order] / 2} {incr next} {
            set second [lindex $order [expr {2 * $next}]]
            lassign [merge_gain $first $second] gain overlap
            if {$best eq "" || $gain > [lindex $best 0]} { set best [list $gain $overlap $first $second] }
        }
    }
    lassign $best gain overlap first second

    # G0 keeps its name and its zero latency
    if {$second eq "G0"} { lassign [list $second $first] first second }
    set members [dict keys [dict filter $cluster value $second]]
    foreach member $members { dict set cluster $member $first }
    dict unset latency $second
    if {$overlap >= 0 && $first ne "G0"} {
        lassign [interval $first] low high
        dict set latency $first [expr {($low + $high) / 2}]
    } else {
        schedule
    }
    puts $report [format "  %-28s + %-28s  gain %8.1f  overlap %8.1f" $first $second $gain $overlap]
}
schedule

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is named after the clock pins that it holds most of
puts $report ""
puts $report "Groups: offset at the middle of the merged interval (ps, SS)"
dict for {name value} [lsort -real -stride 2 -index 1 -decreasing $latency] {
    lassign [interval $name] low high
    set members [lsort -dictionary [dict keys [dict filter $cluster value $name]]]
    set label $name
    if {$name ne "G0"} {
        set reads [llength [lsearch -all $members */rclk]]
        set label [expr {2 * $reads > [llength $members] ? "GR" : "GW"}]
    }
    puts $report [format "%-4s offset %7.1f  interval %8.1f %8.1f  members %d" \
        $label $value $low $high [llength $members]]
    foreach member $members {
        if {$member ne "G0"} { puts $report "    $member" }
    }
}
close $report
