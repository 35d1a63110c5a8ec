# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_flow_sdc
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The corner region is far larger than the top's logic. A dense target
# keeps the source queues and crossbar by the inner corner: at 0.60 they
# spread across the corner region and the worst core path lost 85 ps. Its
# part west of the SRAMs is blocked while the placer runs: left open, it
# drew the banks' select and arbiter logic there, and the queues' pop ran
# from the inner corner to the far banks and back (-152.6 ps placed, run
# route-7; +27.5 ps with the blockage, run exp-e).
set west_edge 1e9
foreach inst [$block getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
        set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
}
set west_edge [expr {$west_edge - round(8.64 * $dbu)}]
set core [$block getCoreArea]
set notch_y 0
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] > [[$block getDieArea] xMin] && [$point getX] < [[$block getDieArea] xMax]
        && [$point getY] > [[$block getDieArea] yMin] && [$point getY] < [[$block getDieArea] yMax]} {
        set notch_y [$point getY]
    }
}
set west_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_edge $notch_y]
puts [format "west blockage to x = %.2f um, y = %.2f um" [expr {$west_edge / double($dbu)}] [expr {$notch_y / double($dbu)}]]

global_placement -timing_driven -routability_driven -density 0.75

# The taps inside it stay, so it goes before legalisation
odb::dbBlockage_destroy $west_blockage

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_clocks {core_clk ring_clk}

# Flops are ordered by their angle around the inner corner of the L, where
# the scan pins stand: from the far end of the west arm, through the corner
# region, to the far end of the south arm.
set corner_x 0
set corner_y 0
set outline [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set x [[$points get $index] getX]
    set y [[$points get $index] getY]
    if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        set corner_x $x
        set corner_y $y
    }
}
if {$corner_x == 0} { error "the die outline has no inner corner" }

set pi [expr {acos(-1)}]
foreach clock $chain_clocks { set members($clock) {} }
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} { error "[$inst getName] is clocked by $clock" }
    lassign [$inst getLocation] x y
    set angle [expr {atan2($y - $corner_y, $x - $corner_x)}]
    if {$angle < $pi / 2} { set angle [expr {$angle + 2 * $pi}] }
    set radius [expr {hypot($x - $corner_x, $y - $corner_y)}]
    lappend members($clock) [list $inst $angle $radius]
}

# An even number of sectors, each walked outward and the next inward, so the
# chain ends at the corner where it began.
set report [open $::env(STAGE_DIR)/reports/3_scan_chains.txt w]
set index 0
foreach clock $chain_clocks {
    set flops $members($clock)
    if {[llength $flops] == 0} { error "chain $index ($clock) has no flops" }
    set sectors [expr {2 * max(1, int(round(sqrt([llength $flops]) / 4.0)))}]
    set width [expr {1.5 * $pi / $sectors}]

    set order {}
    for {set sector 0} {$sector < $sectors} {incr sector} {
        set inside {}
        foreach flop $flops {
            set position [expr {int(([lindex $flop 1] - $pi / 2) / $width)}]
            if {min($sectors - 1, max(0, $position)) == $sector} { lappend inside $flop }
        }
        set direction [expr {$sector % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 2 $direction $inside]
    }

    # A synchroniser's first stage shifts only into its own second stage,
    # which synthesis may have named after the synchroniser's output.
    set second_stage {}
    foreach flop $order {
        set name [[lindex $flop 0] getName]
        if {[regexp {^(.*)\.sync_(?:stage2|out)((?:\\?\[\d+\\?\])?)\$} $name -> prefix bit]} {
            dict set second_stage $prefix$bit $flop
        }
    }
    set partners {}
    foreach flop $order {
        set name [[lindex $flop 0] getName]
        if {[regexp {^(.*)\.sync_stage1((?:\\?\[\d+\\?\])?)\$} $name -> prefix bit]} {
            if {![dict exists $second_stage $prefix$bit]} { error "no second stage for $name" }
            dict set partners $name [dict get $second_stage $prefix$bit]
        }
    }
    set following {}
    dict for {name partner} $partners { dict set following [[lindex $partner 0] getName] 1 }
    set paired {}
    foreach flop $order {
        set name [[lindex $flop 0] getName]
        if {[dict exists $following $name]} continue
        lappend paired $flop
        if {[dict exists $partners $name]} { lappend paired [dict get $partners $name] }
    }
    set order $paired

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
            lassign [$previous getLocation] previous_x previous_y
            incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous $inst
    }

    # The RTL ties scan_out low; its tie cell goes once the port is free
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

    puts $report [format "chain %d  clock %-8s  flops %5d  sectors %2d  wire %.0f um" \
        $index $clock [llength $order] $sectors [expr {$length / double($dbu)}]]
    foreach flop $order { puts $report "  [[lindex $flop 0] getName]" }
    incr index
}
close $report

# ----------------------------------------------------------------------------
# Spare cells and revision tie cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/spares.tcl

# A 25 um grid over the die leaves no row farther than the 50 um of the
# plan from a group. Every spare flop is on core_clk: the top's ring logic
# is the node and the return stage, and ring_clk spares across the die gave
# the ring tree long wires whose repair buffer found no row nearby (DPL-0036
# in the clock tree stage).
place_spare_groups 25.0 25.0 core_clk $::env(STAGE_DIR)/reports/3_spare_groups.txt

place_revision_ties {u_core_registers\.g_(?:metal|base)\\\[\d+\\\]\.u_bit} $::env(STAGE_DIR)/reports/3_revision_ties.txt

write_db $::env(STAGE_DIR)/3_gplace.odb
