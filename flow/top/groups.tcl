# ============================================================================
# groups.tcl : core_clk latency groups of the top
# ============================================================================

# G0 also holds every flop of the top and every partition core_clk pin,
# whose flops inside must land at the G0 arrival. Offsets are at SS against
# the mean arrival of G0, as derived from the placed slack intervals by
# flow/top/offsets.tcl. The delay lines join GW, although their interval
# reaches GR: that interval counts hold at FF only, and at SS their read data
# missed hold by up to 38.5 ps into the gated node output flops of G0 (run
# route-5), since GR's offset exceeds most of their clock to output.
set latency_groups {
    G0 {
        offset     0
        sinks      {u_bank2.u_ram.u_sram/wclk u_bank5.u_ram.u_sram/wclk}
    }
    GW {
        offset   -47
        sinks      {u_bank0.u_ram.u_sram/wclk u_bank1.u_ram.u_sram/wclk u_bank3.u_ram.u_sram/wclk
                    u_bank4.u_ram.u_sram/wclk u_bank6.u_ram.u_sram/wclk u_bank7.u_ram.u_sram/wclk
                    u_delay0.u_sram/clk u_delay1.u_sram/clk u_delay2.u_sram/clk u_delay3.u_sram/clk}
    }
    GR {
        offset  -189
        sinks      {u_bank0.u_ram.u_sram/rclk u_bank1.u_ram.u_sram/rclk u_bank2.u_ram.u_sram/rclk
                    u_bank3.u_ram.u_sram/rclk u_bank4.u_ram.u_sram/rclk u_bank5.u_ram.u_sram/rclk
                    u_bank6.u_ram.u_sram/rclk u_bank7.u_ram.u_sram/rclk}
    }
}

# Specification limits at SS
set group_skew_limit      100
set group_offset_limit     25
set insertion_limit       600

# Partition insertion assumed when no view gives one
set partition_insertion_default 200

# Insertion of a partition clock pin at SS in ps, as the partition's slow
# view counts it, and where the figure comes from. The view's
# max_clock_tree_path rise value is the insertion when its arcs include the
# tree ("view"). A view written with ideal clocks leaves the tree out of its
# arcs, and its fastest clock-to-output arc is then shorter than that path:
# the pin must then be clocked with the flops ("ideal", 0 ps), or every path
# across the boundary is timed 200 ps apart from the flops behind it.
# A partition without a view of the pin gets the default ("assumed").
proc partition_insertion {master pin} {
    global partition_insertion_default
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
        if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body -> tree]} {
            break
        }
        set tree [expr {$scale * $tree}]
        set fastest ""
        set arc {related_pin : "PIN";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.eE+]+)}
        foreach {match value} [regexp -all -inline [string map [list PIN $pin] $arc] $text] {
            set value [expr {$scale * $value}]
            if {$fastest eq "" || $value < $fastest} { set fastest $value }
        }
        if {$fastest ne "" && $fastest < $tree} { return [list 0.0 ideal] }
        return [list $tree view]
    }
    return [list $partition_insertion_default assumed]
}
