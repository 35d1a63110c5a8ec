# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/2_scan.odb
set block [ord::get_db_block]
set level $::env(STAGE_LEVEL)

read_flow_sdc
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A density ten points above the utilisation leaves room for repair
global_placement -timing_driven -routability_driven -density 0.65

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_clocks {core_clk phy_rx_clk phy_tx_clk ring_clk}

set die [$block getDieArea]
foreach clock $chain_clocks { set members($clock) {} }
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} { error "[$inst getName] is clocked by $clock" }
    lassign [$inst getLocation] x y
    if {$level eq "port_west"} {
        set along  [expr {[$die xMax] - $x}]
        set across $y
        set span   [$die dy]
    } else {
        set along  [expr {[$die yMax] - $y}]
        set across $x
        set span   [$die dx]
    }
    lappend members($clock) [list $inst $along $across]
}

# A synchroniser's first stage is followed in its chain by its own second
# stage, the other flop of its instance, so the chain adds no load between
# the two stages and never ends on a first stage.
proc second_stage {first flops} {
    set prefix [string range $first 0 [expr {[string first sync_stage1 $first] - 1}]]
    set found {}
    foreach flop $flops {
        set name [[lindex $flop 0] getName]
        if {$name ne $first && [string equal -length [string length $prefix] $prefix $name]} {
            lappend found $flop
        }
    }
    if {[llength $found] != 1} { error "$first has [llength $found] partner flops" }
    return [lindex $found 0]
}

# Each chain runs out from the spine edge and back in an even number of
# stripes along the long side, so that it ends near its pins. The stripe
# count grows with the square root of the chain length, which keeps a few
# hundred flops at most in a stripe.
set report [open $::env(STAGE_DIR)/reports/3_scan_chains.txt w]
set index 0
foreach clock $chain_clocks {
    set flops $members($clock)
    if {[llength $flops] == 0} { error "chain $index ($clock) has no flops" }

    set follower [dict create]
    foreach flop $flops {
        set name [[lindex $flop 0] getName]
        if {[string match *sync_stage1* $name]} { dict set follower $name [second_stage $name $flops] }
    }
    set seconds [lmap partner [dict values $follower] {[lindex $partner 0] getName}]
    set leaders {}
    foreach flop $flops {
        if {[[lindex $flop 0] getName] ni $seconds} { lappend leaders $flop }
    }

    set stripes [expr {2 * max(1, int(ceil(sqrt([llength $flops]) / 10.0)))}]
    set width [expr {double($span) / $stripes}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set inside {}
        foreach flop $leaders {
            if {min($stripes - 1, int([lindex $flop 2] / $width)) == $stripe} { lappend inside $flop }
        }
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real -index 1 $direction $inside] {
            lappend order $flop
            set name [[lindex $flop 0] getName]
            if {[dict exists $follower $name]} { lappend order [dict get $follower $name] }
        }
    }

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set previous ""
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        }
        set source [$output getNet]
        if {$previous ne ""} {
            lassign [$inst getLocation] x y
            lassign [$previous getLocation] px py
            incr length [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous $inst
    }

    # The RTL ties scan_out low, and that tie cell goes once the port is free
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach inst $drivers { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $tied
        }
    }
    $port connect $source

    puts $report [format "chain %d  clock %-10s  flops %5d  stripes %2d  wire %.0f um" \
        $index $clock [llength $order] $stripes [expr {$length / double([$block getDbUnitsPerMicron])}]]
    foreach flop $order { puts $report "  [[lindex $flop 0] getName]" }
    incr index
}
close $report

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/spares.tcl

# Ten groups along the port and two across it. A group's flops take the
# two commonest clocks of the flops around it. With clocks dealt in turn, a
# core flop far from the core logic (spare_g010 at 7.2, 28.1 um) reached
# 68.9 ps of clock slew at TT, against 60 ps.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set along  [expr {max([$core dx], [$core dy]) / double($units) / 10}]
set across [expr {min([$core dx], [$core dy]) / double($units) / 2}]
if {[$core dx] > [$core dy]} {
    set pitch [list $along $across]
} else {
    set pitch [list $across $along]
}
place_spare_groups {*}$pitch nearest $::env(STAGE_DIR)/reports/3_spare_groups.txt clock_port

# Cells that timing-driven placement added need their supplies
global_connect

write_db $::env(STAGE_DIR)/3_gplace.odb
