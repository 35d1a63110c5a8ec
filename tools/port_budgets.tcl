# ============================================================================
# port_budgets.tcl : partition boundary budgets against the flat top
# ============================================================================

# Sourced by flat_timing.tcl at the end of a session of the top, with the
# copies, their SPEF and the top's constraints loaded. Writes one line for
# each copy and pin group to FLAT_BUDGETS.

# Budgets at the partition in each mode, from the port constraints: a delay
# in ps, or "scan" for 40% of the chain clock's period and 200 ps
set budget_groups {
    rxw_out   output core_clk  {func 450  shift 1600} {rxw_valid rxw_data* rxw_epoch* rxw_pair*}
    rxw_ready input  core_clk  {func 450  shift 1600} {rxw_ready}
    txw_in    input  core_clk  {func 450  shift 1600} {txw_valid txw_data* txw_epoch* txw_pair*}
    txw_ready output core_clk  {func 450  shift 1600} {txw_ready}
    ring_in   input  ring_clk  {func 4000 shift 1600} {ring_in_*}
    ring_out  output ring_clk  {func 4000 shift 1600} {ring_out_*}
    scan_in   input  chain     {func scan shift scan} {scan_in*}
    scan_out  output chain     {func scan shift scan} {scan_out*}
}
set chain_clocks {core_clk phy_rx_clk phy_tx_clk ring_clk}

# Setup uncertainty of each partition clock, as its constraints give it
set partition_uncertainty {}
foreach command [sdc_commands [level_sdc port_west $mode]] {
    if {![regexp {^set_clock_uncertainty\s+-setup\s+(\S+)\s+\[(.*)\]$} $command -> value object]} continue
    if {$object eq "all_clocks"} {
        set names $chain_clocks
    } elseif {![regexp {^get_clocks\s+\{?([^\}]+)\}?$} $object -> names]} {
        error "unparsed uncertainty: $command"
    }
    foreach name $names { dict set partition_uncertainty $name $value }
}

# Mean arrival of a top clock's rising edge at the flops of one copy, in ps
proc mean_arrival {instance clock} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match $instance/* [get_full_name $pin]]} continue
        set times {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} { lappend times [$path arrival] }
            }
            $paths finish
        }
        if {[llength $times]} {
            lappend values [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
        }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Leaf pins inside the copy on the net behind a partition pin
proc inner_pins {instance port direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {[get_property $pin is_hierarchical]} continue
        if {![string match $instance/* [get_full_name $pin]]} continue
        set wanted [expr {$direction eq "output" ? "output" : "input"}]
        if {[get_property $pin direction] eq $wanted} { lappend found $pin }
    }
    return $found
}

# Worst setup arrival or required time of the pins, in ps
proc worst_time {pins kind} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            set slack [get_property $pin slack_max_$edge]
            if {$arrival eq "" || $slack eq "" || abs($slack) > 1e6 || abs($arrival) > 1e6} continue
            set time [expr {$kind eq "arrival" ? $arrival : $arrival + $slack}]
            if {$worst eq "" || ($kind eq "arrival" ? $time > $worst : $time < $worst)} { set worst $time }
        }
    }
    return $worst
}

set budget_file [open $::env(FLAT_BUDGETS) w]
puts $budget_file "Partition budgets against the routed top, $level, mode $mode, corner $corner_tag (ps), written by tools/port_budgets.tcl through make port-budgets"
puts $budget_file "Used: input arrival at the copy's first loads, or cycle minus required time at its driver,"
puts $budget_file "less the partition's setup uncertainty, both from the mean arrival of the clock at the copy's flops."
puts $budget_file [format "%-8s %-10s %-6s %-12s %7s %5s %8s %8s %8s  %s" \
    copy group dir clock mean pins budget used margin worst]

set unmeasured 0
dict for {instance master} $copies {
    set copy_index [string range $instance [string length u_port] end]
    foreach {group direction clock budgets patterns} $budget_groups {
        set budget [dict get $budgets $mode]
        set ports {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] { lappend ports [string range [get_full_name $pin] [string length $instance/] end] }
        }
        set rows {}
        foreach port $ports {
            set partition_clock $clock
            set pin_budget $budget
            if {$budget eq "scan"} {
                regexp {\[(\d+)\]} $port -> chain
                set partition_clock [lindex $chain_clocks $chain]
            }
            set top_clock [string map [list phy_ phy${copy_index}_] $partition_clock]
            set period [get_property [get_clocks $top_clock] period]
            if {$budget eq "scan"} { set pin_budget [expr {0.4 * $period + 200}] }
            dict lappend rows [list $top_clock $pin_budget] $port
        }
        dict for {key group_ports} $rows {
            lassign $key top_clock pin_budget
            set partition_clock [string map [list phy${copy_index}_ phy_] $top_clock]
            set uncertainty [dict get $partition_uncertainty $partition_clock]
            set period [get_property [get_clocks $top_clock] period]
            set mean [mean_arrival $instance $top_clock]
            set worst_used ""
            set worst_port ""
            foreach port $group_ports {
                set pins [inner_pins $instance $port $direction]
                if {$direction eq "input"} {
                    set time [worst_time $pins arrival]
                    set used [expr {$time eq "" || $mean eq "" ? "" : $time - $mean}]
                } else {
                    set time [worst_time $pins required]
                    set used [expr {$time eq "" || $mean eq "" ? "" : $period + $mean - $uncertainty - $time}]
                }
                if {$used eq ""} {
                    incr unmeasured
                    puts $budget_file "UNMEASURED $instance/$port: no constrained arrival or required time"
                    continue
                }
                if {$worst_used eq "" || $used > $worst_used} {
                    set worst_used $used
                    set worst_port $port
                }
            }
            if {$worst_used eq ""} continue
            puts $budget_file [format "%-8s %-10s %-6s %-12s %7.1f %5d %8.1f %8.1f %8.1f  %s" \
                $instance $group $direction $top_clock $mean [llength $group_ports] $pin_budget $worst_used \
                [expr {$pin_budget - $worst_used}] $worst_port]
        }
    }
}
puts $budget_file "$unmeasured partition pins without a constrained path"
close $budget_file
