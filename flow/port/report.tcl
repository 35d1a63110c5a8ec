# ============================================================================
# report.tcl : stage summary of a port after the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst and total negative slack of one check at one corner, with the worst
# endpoint. Each search frees the paths of the one before, so the worst path
# is read at once.
proc slack_row {corner check} {
    set delay [dict get {setup max hold min} $check]
    set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    if {[llength $worst] == 0} { return [format "%-8s %-6s %10s %10s %8s" $corner $check - - -] }
    set wns [get_property [lindex $worst 0] slack]
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]

    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    return [format "%-8s %-6s %10.1f %10.1f %8d   %s" $corner $check $wns $tns $failing $endpoint]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at each flop clock pin of a corner,
# midway between the early and the late path, so the derates cancel. Clock
# gates sit ahead of their flops and are listed apart.
proc clock_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
                if {$scene ne $corner} continue
                dict lappend times $clock [$path arrival]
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

proc gate_arrivals {corner} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/CLK"]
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

# Hold buffers are the resizer's hold* instances. Taps count in the
# utilisation only, fill and decaps nowhere.
proc write_stage_summary {stage script title corners {notes {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set lines {}
    lappend lines "$::env(STAGE_LEVEL) $title (flow/port/$script.tcl)"
    lappend lines ""
    lappend lines "Slack in ps, propagated clocks, worst endpoint"
    lappend lines [format "%-8s %-6s %10s %10s %8s" corner check WNS TNS failing]
    foreach corner $corners {
        foreach check {setup hold} { lappend lines [slack_row $corner $check] }
    }

    set report_corner [lindex $corners 0]
    set flops [clock_arrivals $report_corner]
    set gates [gate_arrivals $report_corner]
    lappend lines ""
    lappend lines "Clock arrival in ps at the $report_corner corner, flop clock pins, without derates"
    lappend lines [format "%-12s %6s %8s %8s %8s %8s   %s" clock flops min mean max skew "clock gates"]
    foreach clock {core_clk phy_rx_clk phy_tx_clk ring_clk} {
        if {![dict exists $flops $clock]} {
            lappend lines [format "%-12s %6s" $clock none]
            continue
        }
        set values [dict get $flops $clock]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set gate_text ""
        if {[dict exists $gates $clock]} {
            set gate_values [dict get $gates $clock]
            set gate_text [format "%d at %.1f to %.1f" [llength $gate_values] \
                [tcl::mathfunc::min {*}$gate_values] [tcl::mathfunc::max {*}$gate_values]]
        }
        lappend lines [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f   %s" \
            $clock [llength $values] $low $mean $high [expr {$high - $low}] $gate_text]
    }

    set cells 0
    set cell_area 0.0
    set all_area 0.0
    set slvt 0
    set hold_cells 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set all_area [expr {$all_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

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
