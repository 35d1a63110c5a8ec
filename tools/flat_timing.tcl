# ============================================================================
# flat_timing.tcl : setup and hold across the levels, one corner
# ============================================================================

set level      $::env(FLAT_LEVEL)
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set netlist    $::env(FLAT_NETLIST)
set spef       $::env(FLAT_SPEF)
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
set build      $::env(FLAT_BUILD)
set platform   $::env(FLOW_HOME)/platforms/asap7
set failures   0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A missing input ends the run at once, because timing without it would
# pass paths that it cannot see
proc require {name path} {
    if {![file readable $path]} {
        verdict inputs 0 "$name $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$corner ni {slow fast}} {
    verdict inputs 0 "corner $corner, not slow or fast"
    exit 1
}
set corner_tag [dict get {slow SS fast FF} $corner]

# Both port variants read the port constraints
proc level_sdc {level mode} {
    if {[string match port_* $level]} { return constraints/port_$mode.sdc }
    return constraints/${level}_$mode.sdc
}
set sdc [level_sdc $level $mode]

require netlist $netlist
require SPEF $spef
require SDC $sdc
foreach partition $partitions {
    require netlist $build/$partition/6_final.v
    require SPEF $build/$partition/6_final.spef
    require SDC [level_sdc $partition $mode]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Timing groups on output pins in the SIMPLE libraries, and crossings
# between clocks of no common period, which the SDC bounds by max delay
suppress_msg 1212 1010

# The releases are the flow's. The SRAMs have a typical view only, and their
# SDC derate stands in for the corner.
foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach partition $partitions { read_verilog $build/$partition/6_final.v }
read_verilog $netlist
link_design $level

# Every copy of a partition reads its level's SPEF under its own path
set copies {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $partitions} { lappend copies [get_full_name $cell] $master }
}
foreach partition $partitions {
    if {$partition ni [dict values $copies]} {
        verdict inputs 0 "no instance of $partition in $netlist"
        exit 1
    }
}

# ASAP7 has one set of extraction rules, so both corners read one SPEF. It
# is read again after the SDC, whose set_load is timed wrongly until then.
proc read_parasitics {} {
    global spef copies build
    read_spef $spef
    dict for {instance master} $copies {
        read_spef -path $instance $build/$master/6_final.spef
    }
}
read_parasitics

set ::env(SDC_TEST_PINS) held
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

# Commands of an SDC file, one a line, with continuations joined and
# comments left out
proc sdc_commands {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set commands {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend commands $line
    }
    return $commands
}

# A command whose objects are all clocks, named plainly
proc clock_exception {command} {
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $command]} {
        return 0
    }
    set objects [regexp -all -inline {\[get_\w+[^\]]*\]} $command]
    foreach object $objects {
        if {![regexp {^\[get_clocks [A-Za-z_][A-Za-z0-9_]*\]$} $object]} { return 0 }
    }
    return [llength $objects]
}

# Clocks on the top net at a partition pin, from its ports and leaf drivers
proc clocks_at {instance port} {
    set found {}
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $instance/$port]] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} continue
            foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
        }
        foreach source [get_ports -quiet -of_objects $net] {
            foreach clock [all_clocks] {
                foreach pin [get_property $clock sources] {
                    if {[get_full_name $pin] eq [get_full_name $source]} { lappend found [get_name $clock] }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# A partition's exceptions between its own clocks are invisible behind its
# view, so the top's SDC leaves them out. Each is applied again between the
# top clocks that reach that copy's clock pins. Exceptions on its ports are
# the top's own business, and any other kind cannot be carried over, which
# fails the run. One that another level already gives between the same
# clocks with another value fails too, because at the top it would apply to
# every path between them.
set given {}
foreach command [sdc_commands $sdc] {
    if {[clock_exception $command]} { dict set given [regsub -all {\m[0-9.]+\M} $command #] $command }
}
set carried 0
set refused {}
dict for {instance master} $copies {
    set partition_sdc [level_sdc $master $mode]
    set mapping {}
    foreach command [sdc_commands $partition_sdc] {
        if {[regexp {^create_clock\s.*-name\s+(\S+).*\[get_ports\s+(\S+)\]} $command -> clock port]} {
            set top [clocks_at $instance $port]
            if {[llength $top] != 1} {
                lappend refused "$instance/$port carries {$top}"
                continue
            }
            dict set mapping "\[get_clocks $clock\]" "\[get_clocks [lindex $top 0]\]"
        }
    }
    foreach command [sdc_commands $partition_sdc] {
        if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing|set_clock_groups|set_case_analysis)\s} $command]} continue
        if {[string match {*get_ports*} $command]} continue
        if {![clock_exception $command]} {
            lappend refused "$master: $command"
            continue
        }
        set mapped [string map $mapping $command]
        set key [regsub -all {\m[0-9.]+\M} $mapped #]
        if {[dict exists $given $key]} {
            if {[dict get $given $key] ne $mapped} { lappend refused "$instance: $mapped against [dict get $given $key]" }
            continue
        }
        dict set given $key $mapped
        eval $mapped
        incr carried
    }
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# Leaf input pins that a net reaches, through buffers, inverters and the
# ports of hierarchical instances
proc leaf_loads {net} {
    set loads {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [get_full_name $current]]} continue
        dict set seen [get_full_name $current] 1
        foreach pin [get_pins -quiet -of_objects $current] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin is_hierarchical]} {
                lappend queue {*}[get_nets -quiet [get_full_name $pin]]
                continue
            }
            set cell [get_cells -of_objects $pin]
            set library_cell [get_lib_cells -of_objects $cell]
            if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return $loads
}

# A clock gate whose test enable is held at 1 passes no rising edge in
# OpenSTA, and every flop behind it goes untimed. Case analysis on an input
# that holds such test enables is therefore taken off. The gates then pass
# the clock whatever their enable, as they do in silicon with the test
# enable at 1. Every other leaf load of the input keeps the constant that
# it had, set again on its own pin (a metal-only change may hang logic on
# test_mode, as the port rehearsal's spare flop does).
set freed {}
foreach port [all_inputs] {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] ne "1"} continue
    set loads [leaf_loads [get_nets -quiet [get_full_name $port]]]
    set gates 0
    set others {}
    foreach pin $loads {
        if {[get_property $pin lib_pin_name] eq "SE" &&
            [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr gates
        } else {
            lappend others $pin [sta::pin_sim_logic_value [sta::find_pin [get_full_name $pin]]]
        }
    }
    if {$gates > 0} {
        unset_case_analysis $port
        foreach {pin value} $others {
            if {$value in {0 1}} { set_case_analysis $value $pin }
        }
        lappend freed "[get_full_name $port] ($gates gates, [expr {[llength $others] / 2}] other loads held)"
    }
}
if {[llength $freed]} {
    puts "NOTE case analysis taken off the clock-gate test enables of [join $freed {, }]"
}

if {[llength $copies]} {
    verdict exceptions [expr {[llength $refused] == 0}] \
        [string trimright "$carried partition exceptions applied between top clocks, [llength $refused] refused: [lrange $refused 0 2]" ": "]
}
read_parasitics

puts "flat timing of $level, mode $mode, corner $corner_tag, [llength [get_cells -hierarchical *]] cells"
dict for {instance master} $copies { puts "  $instance: $master, $build/$master/6_final.spef" }

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics is a net that its SPEF does not name. Tie
# cells whose output loads nothing need none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set nets [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set nets [get_nets -quiet $name]
    } else {
        lappend missing "$name (not found)"
        continue
    }
    set loads 0
    foreach net $nets {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} { lappend missing "$name ($section)" }
}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    verdict annotation 0 "report_parasitic_annotation gave no count"
} else {
    verdict annotation [expr {[llength $missing] == 0}] \
        [string trimright "[llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]" ": "]
}

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------

# Each clock is its own path group, with the endpoints that it captures.
# Path delay, asynchronous and gated clock groups are listed beside them.
set endpoints [open $::env(FLAT_ENDPOINTS) w]
puts $endpoints "Failing endpoints of $level, mode $mode, corner $corner_tag (slack in ps)"

find_timing_paths -path_delay max -group_path_count 1
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]

foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    foreach group $groups {
        set worst [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack -group_path_count 1]
        if {[llength $worst] == 0} continue
        set wns [get_property [lindex $worst 0] slack]
        set worst_endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]

        set tns 0.0
        set failing {}
        foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
            set slack [get_property $path slack]
            set tns [expr {$tns + $slack}]
            lappend failing [list [get_full_name [get_property $path endpoint]] $slack]
        }
        foreach entry $failing {
            puts $endpoints [format "%-6s %-14s %9.1f  %s" $check $group [lindex $entry 1] [lindex $entry 0]]
        }
        set name [string map {{ } _} "$check/$mode/$corner_tag/$group"]
        verdict $name [expr {$wns >= 0}] \
            [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst %s" $wns $tns [llength $failing] $worst_endpoint]
    }
}
close $endpoints

# ----------------------------------------------------------------------------
# Clocked registers
# ----------------------------------------------------------------------------

# A register clock pin that its active clock edge does not reach leaves its
# paths out of every group above. ASAP7 names its falling-edge flops DFFL
# and SDFL.
proc clock_seen {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    set seen 0
    while {!$seen && [$paths has_next]} {
        set seen [regexp {\(clock prop\)} [[$paths next] tag]]
    }
    $paths finish
    return $seen
}

set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
    if {![clock_seen $pin]} { lappend unclocked [get_full_name $pin] }
}
verdict clocked [expr {[llength $unclocked] == 0}] \
    [string trimright "[llength $unclocked] of [llength $registers] register clock pins get no clock edge: [lrange $unclocked 0 4]" ": "]

# ----------------------------------------------------------------------------
# core_clk arrival
# ----------------------------------------------------------------------------

# Rising core_clk edge at every flop clock pin, midway between the early and
# the late path, grouped by partition copy, with the SRAMs left out. The latency-group report judges
# the groups; these figures show where the partitions' flops land.
proc core_arrival {pin} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    set name [get_full_name $pin]
    set owner [expr {[string first / $name] > 0 && [dict exists $copies [lindex [split $name /] 0]] ?
        [lindex [split $name /] 0] : $level}]
    set arrival [core_arrival $pin]
    if {$arrival ne ""} { dict lappend arrivals $owner $arrival }
}
dict for {owner values} $arrivals {
    puts [format "NOTE core_clk at %-9s %6d flops, %6.1f to %6.1f ps, mean %6.1f ps" $owner [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

if {[llength $partitions]} {
    puts "NOTE the SRAM views are typical only, so every path through an SRAM is an estimate"
}
# Partition budgets, on request only
if {[info exists ::env(FLAT_BUDGETS)] && [llength $copies]} {
    source [file dirname [info script]]/port_budgets.tcl
}

puts "flat_timing $level $mode $corner_tag: $failures failed"
exit [expr {$failures ? 1 : 0}]
