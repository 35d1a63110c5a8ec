# ============================================================================
# latency_groups.tcl : core_clk latency groups against their targets
# ============================================================================
# make latency-groups-saponite runs it on the database in CHECK_ODB, with the
# top flow's environment at the slow corner. Every sink and its insertion is
# written to CHECK_SINKS.

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/groups.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

read_flow_sdc
set_flow_parasitics
set_propagated_clock [all_clocks]

# Routed wires are extracted, global routes and placement are estimated
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every core_clk clock pin of a flop, SRAM or partition is a sink and
# belongs to exactly one group. A partition sink stands for its flops, so
# its insertion is the pin's arrival plus the partition's own insertion.
set listed {}
dict for {group setting} $latency_groups {
    foreach sink [dict get $setting sinks] { dict set listed $sink $group }
}

set members {}
set gates {}
set ungrouped {}
set assumed {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
    set clocks {}
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    if {"core_clk" ni $clocks} continue
    set name [get_full_name $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    set arrival [clock_arrival $pin]
    if {[string match ICG* $master]} {
        lappend gates $arrival
    } elseif {[dict exists $listed $name]} {
        dict lappend members [dict get $listed $name] [list $name $arrival]
    } elseif {[[$inst getMaster] isBlock]} {
        if {[get_property $pin lib_pin_name] ne "core_clk" || ![string match port_* $master]} {
            lappend ungrouped $name
            continue
        }
        lassign [partition_insertion $master core_clk] insertion source
        if {$source ne "view"} { dict set assumed $master [list $source $insertion] }
        dict lappend members G0 [list $name [expr {$arrival + $insertion}]]
    } else {
        dict lappend members G0 [list $name $arrival]
    }
}

puts "latency groups of core_clk at SS, parasitics $parasitics"
verdict grouped [expr {[llength $ungrouped] == 0}] \
    "[llength $ungrouped] macro clock pins in no group: [lrange $ungrouped 0 4]"
verdict group_count [expr {[dict size $latency_groups] <= 3}] "[dict size $latency_groups] groups, at most 3"
dict for {master figure} $assumed {
    lassign $figure source insertion
    puts [format "NOTE %s: %s view, core_clk insertion taken as %.1f ps" $master $source $insertion]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc arrivals {entries} {
    set values {}
    foreach entry $entries { lappend values [lindex $entry 1] }
    return $values
}

if {![dict exists $members G0]} {
    verdict G0 0 "no sinks"
    exit 1
}
set reference [expr {[tcl::mathop::+ {*}[arrivals [dict get $members G0]]] / [llength [dict get $members G0]]}]

puts ""
puts [format "%-6s %6s %10s %10s %10s %8s %10s %10s" group sinks "min (ps)" "mean (ps)" "max (ps)" "skew" "offset" planned]
dict for {group setting} $latency_groups {
    if {![dict exists $members $group]} {
        verdict $group 0 "none of its sinks is on core_clk"
        continue
    }
    set values [arrivals [dict get $members $group]]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$mean - $reference}]
    set planned [dict get $setting offset]
    dict set summary $group [list $low $mean $high $offset $planned [llength $values]]
    puts [format "%-6s %6d %10.1f %10.1f %10.1f %8.1f %10.1f %10.1f" \
        $group [llength $values] $low $mean $high [expr {$high - $low}] $offset $planned]
}
if {[llength $gates]} {
    puts [format "%-6s %6d %10.1f %10.1f %10.1f   clock gates, members of no group" gates [llength $gates] \
        [tcl::mathfunc::min {*}$gates] [expr {[tcl::mathop::+ {*}$gates] / [llength $gates]}] \
        [tcl::mathfunc::max {*}$gates]]
}
puts ""

dict for {group figures} $summary {
    lassign $figures low mean high offset planned count
    verdict ${group}_skew [expr {$high - $low <= $group_skew_limit}] \
        [format "%.1f ps, at most %d" [expr {$high - $low}] $group_skew_limit]
    verdict ${group}_offset [expr {abs($offset - $planned) <= $group_offset_limit}] \
        [format "%.1f ps against %.1f planned, within %d" $offset $planned $group_offset_limit]
    verdict ${group}_insertion [expr {$high <= $insertion_limit}] \
        [format "%.1f to %.1f ps, at most %d" $low $high $insertion_limit]
}

# ----------------------------------------------------------------------------
# Sink list
# ----------------------------------------------------------------------------

set file [open $::env(CHECK_SINKS) w]
puts $file "core_clk insertion at every sink at SS (ps), parasitics $parasitics"
dict for {group entries} $members {
    foreach entry [lsort -real -index 1 $entries] {
        puts $file [format "%-4s %8.1f  %s" $group [lindex $entry 1] [lindex $entry 0]]
    }
}
close $file

puts "latency_groups: $failures failed"
exit [expr {$failures ? 1 : 0}]
