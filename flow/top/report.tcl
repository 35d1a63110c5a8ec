# ============================================================================
# report.tcl : stage summary of the top after the clock trees
# ============================================================================

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst and total negative slack of one check at one corner, with the worst
# endpoint. Each search frees the paths of the one before, so the worst path
# is read at once.
proc slack_row {corner check {groups {}}} {
    set delay [dict get {setup max hold min} $check]
    set only [expr {[llength $groups] ? [list -path_group $groups] : {}}]
    set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 {*}$only]
    if {[llength $worst] == 0} { return [format "%-8s %-6s %10s %10s %8s" $corner $check - - -] }
    set wns [get_property [lindex $worst 0] slack]
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]

    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0 {*}$only] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    return [format "%-8s %-6s %10.1f %10.1f %8d   %s" $corner $check $wns $tns $failing $endpoint]
}

proc slack_table {corners {groups {}}} {
    set lines {}
    lappend lines [format "%-8s %-6s %10s %10s %8s" corner check WNS TNS failing]
    foreach corner $corners {
        foreach check {setup hold} { lappend lines [slack_row $corner $check $groups] }
    }
    return $lines
}

# The PHY clocks reach the top only on straight nets into the partitions and
# on the chains through them. The partitions' placed views load each PHY
# clock pin with all its flops (249 fF), so their slack there is not
# meaningful until the routed views, and the top's own groups are listed
# apart.
set own_groups {core_clk ring_clk {path delay} asynchronous}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at each flop clock pin at one corner,
# midway between the early and the late path, so the derates cancel.
# Macros and clock gates are left out; tools/latency_groups.tcl reports them.
proc clock_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set times {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
                if {$scene eq $corner} { dict lappend times $clock [$path arrival] }
            }
            $paths finish
        }
        dict for {clock values} $times {
            set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict lappend arrivals $clock [sta::time_sta_ui $mean]
        }
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Hold buffers are the resizer's hold* instances. Taps and macros count in
# the utilisation only, over the L-shaped core.
proc write_stage_summary {stage script title corners {notes {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set lines {}
    lappend lines "saponite $title (flow/top/$script.tcl)"
    lappend lines ""
    lappend lines "Slack in ps, propagated clocks, worst endpoint"
    lappend lines {*}[slack_table $corners]
    lappend lines ""
    lappend lines "Slack of the path groups core_clk, ring_clk, path delay and asynchronous"
    lappend lines {*}[slack_table $corners $::own_groups]

    set corner [lindex $corners 0]
    set flops [clock_arrivals $corner]
    lappend lines ""
    lappend lines "Clock arrival in ps at the $corner corner, flop clock pins of the top, without derates"
    lappend lines [format "%-12s %6s %8s %8s %8s %8s" clock flops min mean max skew]
    foreach clock {core_clk ring_clk} {
        if {![dict exists $flops $clock]} {
            lappend lines [format "%-12s %6s" $clock none]
            continue
        }
        set values [dict get $flops $clock]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" \
            $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    }

    set cells 0
    set cell_area 0.0
    set all_area 0.0
    set slvt 0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set all_area [expr {$all_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }

    set points [[$block getCoreAreaPolygon] getPoints]
    set twice 0.0
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        set next [$points get [expr {($index + 1) % [$points size]}]]
        set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
    }
    set core_area [expr {abs($twice) / 2 / $dbu / $dbu}]

    lappend lines ""
    lappend lines [format "cells          %8d" $cells]
    lappend lines [format "cell area      %8.1f um2" $cell_area]
    lappend lines [format "hold buffers   %8d, %.1f um2, %.2f %% of cell area" \
        $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    lappend lines [format "core area      %8.1f um2" $core_area]
    lappend lines [format "utilisation    %8.1f %%" [expr {100.0 * $all_area / $core_area}]]
    lappend lines [format "SLVT share     %8.1f %%" [expr {100.0 * $slvt / $cells}]]

    if {[llength $notes] > 0} {
        lappend lines ""
        lappend lines {*}$notes
    }

    set file [open $::env(STAGE_DIR)/reports/${stage}_summary.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
