# ============================================================================
# latency_groups.tcl : core_clk latency groups against their targets
# ============================================================================
# make latency-groups-saponite and latency-groups-check run it on the database
# in CHECK_ODB, with the top flow's environment at the slow corner. Every sink
# and its insertion is written to CHECK_SINKS, and the verdicts also to
# CHECK_REPORT when given.

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/groups.tcl

set failures 0
set report [expr {[info exists ::env(CHECK_REPORT)] ? [open $::env(CHECK_REPORT) w] : ""}]

source [file join [file dirname [info script]] verdict.tcl]

if {![file readable $::env(CHECK_ODB)]} {
    verdict database 0 "$::env(CHECK_ODB) is missing"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

read_flow_sdc
set_flow_parasitics
set_propagated_clock [all_clocks]

# A SPEF named in CHECK_SPEF, or written beside the database, is read.
# Otherwise routed wires are extracted, and global routes and placement are
# estimated.
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
    if {![file readable $spef]} {
        verdict parasitics 0 "$spef is missing"
        exit 1
    }
} else {
    set spef [file rootname $::env(CHECK_ODB)].spef
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file readable $spef]} {
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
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
# Partition trees
# ----------------------------------------------------------------------------

# Earliest and latest core_clk insertion behind a partition pin at SS in ps,
# from the min and max clock tree paths of the partition's slow view, so
# the pin's arrival plus this range is the insertion of its flops. A view
# written before the partition's tree was built (ideal in groups.tcl) or
# without the figures leaves those flops unmeasured, which fails. The pin
# then stands for them at its own arrival.
proc partition_tree {master pin} {
    lassign [partition_insertion $master $pin] insertion kind
    if {$kind ne "view"} {
        return [list {} "$kind view, whose arcs leave the tree out, so the flops behind the pin are not measured"]
    }
    foreach library $::env(SAPONITE_MACRO_LIBS_SLOW) {
        set file [open $library]
        set text [read $file]
        close $file
        if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
        if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} continue
        set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        set start [string first "pin(\"$pin\")" $text]
        if {$start < 0} continue
        set end [string first "pin(" $text [expr {$start + 4}]]
        set body [string range $text $start $end]
        set range {}
        set path {BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
        foreach bound {min max} {
            if {![regexp [string map [list BOUND $bound] $path] $body -> value]} {
                return [list {} "no ${bound}_clock_tree_path in $library"]
            }
            lappend range [expr {$scale * $value}]
        }
        return [list $range $library]
    }
    return [list {} "no slow view"]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every core_clk clock pin of a flop, SRAM or partition is a sink and
# belongs to exactly one group. A partition sink stands for its flops, from
# the earliest to the latest. Each entry is {name early late} in ps.
set listed {}
dict for {group setting} $latency_groups {
    foreach sink [dict get $setting sinks] { dict set listed $sink $group }
}

set members {}
set gates {}
set ungrouped {}
set trees {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
    set clocks {}
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    if {"core_clk" ni $clocks} continue
    set name [get_full_name $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    set arrival [clock_arrival $pin]
    if {[dict exists $listed $name]} {
        dict lappend members [dict get $listed $name] [list $name $arrival $arrival]
    } elseif {[[$inst getMaster] isBlock]} {
        if {[get_property $pin lib_pin_name] ne "core_clk" || ![string match port_* $master]} {
            lappend ungrouped $name
            continue
        }
        if {![dict exists $trees $master]} { dict set trees $master [partition_tree $master core_clk] }
        lassign [dict get $trees $master] range source
        lassign [expr {[llength $range] ? $range : {0.0 0.0}}] early late
        dict lappend members G0 [list $name [expr {$arrival + $early}] [expr {$arrival + $late}]]
    } else {
        dict lappend members G0 [list $name $arrival $arrival]
    }
}

# Clock gates are no registers to the timer, and are listed apart
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [clock_arrival $pin]
    lappend gates [list [get_full_name $pin] $arrival $arrival]
}

say "Latency groups of core_clk at SS in $::env(CHECK_ODB), written by tools/latency_groups.tcl"
say "Parasitics $parasitics"
verdict grouped [expr {[llength $ungrouped] == 0}] \
    [string trimright "[llength $ungrouped] macro clock pins in no group: [lrange $ungrouped 0 4]" ": "]
verdict group_count [expr {[dict size $latency_groups] <= 3}] "[dict size $latency_groups] groups, at most 3"
dict for {master tree} $trees {
    lassign $tree range source
    if {[llength $range]} {
        verdict partition_tree/$master 1 [format "core_clk tree of %.1f to %.1f ps behind the pin, from %s" {*}$range $source]
    } else {
        verdict partition_tree/$master 0 $source
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc middle {entry} {
    return [expr {([lindex $entry 1] + [lindex $entry 2]) / 2}]
}

if {![dict exists $members G0]} {
    verdict G0 0 "no sinks"
    exit 1
}
set reference [expr {[tcl::mathop::+ {*}[lmap entry [dict get $members G0] {middle $entry}]] / [llength [dict get $members G0]]}]

say ""
say [format "%-6s %6s %10s %10s %10s %8s %10s %10s" group sinks "min (ps)" "mean (ps)" "max (ps)" "skew" "offset" planned]
dict for {group setting} $latency_groups {
    if {![dict exists $members $group]} {
        verdict $group 0 "none of its sinks is on core_clk"
        continue
    }
    set entries [dict get $members $group]
    set low  [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {middle $entry}]] / [llength $entries]}]
    set offset [expr {$mean - $reference}]
    set planned [dict get $setting offset]
    dict set summary $group [list $low $mean $high $offset $planned [llength $entries]]
    say [format "%-6s %6d %10.1f %10.1f %10.1f %8.1f %10.1f %10.1f" \
        $group [llength $entries] $low $mean $high [expr {$high - $low}] $offset $planned]
}
if {[llength $gates]} {
    set values [lmap entry $gates {lindex $entry 1}]
    say [format "%-6s %6d %10.1f %10.1f %10.1f   clock gates, members of no group" gates [llength $gates] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
say ""

dict for {group figures} $summary {
    lassign $figures low mean high offset planned count
    verdict ${group}_skew [expr {$high - $low <= $group_skew_limit}] \
        [format "%.1f ps, at most %d" [expr {$high - $low}] $group_skew_limit]
    verdict ${group}_offset [expr {abs($offset - $planned) <= $group_offset_limit}] \
        [format "%.1f ps against %.1f planned, within %d" $offset $planned $group_offset_limit]
    verdict ${group}_insertion [expr {$high <= $insertion_limit}] \
        [format "%.1f to %.1f ps, at most %d" $low $high $insertion_limit]
}

# Every sink on its own, partitions at their latest flop
set late {}
set count 0
dict for {group entries} $members {
    foreach entry $entries {
        incr count
        if {[lindex $entry 2] > $insertion_limit} { lappend late [list [lindex $entry 0] [lindex $entry 2]] }
    }
}
set detail "[llength $late] of $count sinks over $insertion_limit ps"
if {[llength $late]} {
    append detail [format ", latest %s at %.1f ps" {*}[lindex [lsort -real -decreasing -index 1 $late] 0]]
}
verdict insertion [expr {[llength $late] == 0}] $detail

# ----------------------------------------------------------------------------
# Sink list
# ----------------------------------------------------------------------------

set file [open $::env(CHECK_SINKS) w]
puts $file "core_clk insertion at every sink at SS (ps), parasitics $parasitics"
puts $file "A partition pin gives the range of its flops; clock gates belong to no group."
dict for {group entries} $members {
    foreach entry [lsort -real -index 2 $entries] {
        lassign $entry name early late
        puts $file [format "%-5s %8.1f %8.1f  %s" $group $early $late $name]
    }
}
foreach entry [lsort -real -index 1 $gates] {
    lassign $entry name early late
    puts $file [format "%-5s %8.1f %8.1f  %s" gate $early $late $name]
}
close $file

say "latency_groups: $failures failed"
if {$report ne ""} { close $report }
exit [expr {$failures ? 1 : 0}]
