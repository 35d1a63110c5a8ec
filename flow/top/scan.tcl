# ============================================================================
# scan.tcl : swap the top's flops for their scan twins
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/2_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Partitions and SRAMs are sequential in their Liberty and stay as they are.
# odb refuses a master with more pins, so each flop is rebuilt under its own
# name with its D, CLK and QN nets, and SE on scan_en. SI stays open until
# the chains are stitched after global placement. DFFHQN and SDFH both
# store D inverted on QN, so the function does not change.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Only the reset synchronisers' asynchronous flops may stay, because no scan
# flop has an asynchronous reset
foreach entry $kept {
    if {![string match DFFASRHQN* [lindex $entry 1]]} {
        error "sequential cell without a scan twin: $entry"
    }
}

global_connect

set report [open $::env(STAGE_DIR)/reports/2_scan.txt w]
puts $report "scan flops: $swapped"
puts $report "flops kept out of the chains: [llength $kept]"
foreach entry [lsort $kept] { puts $report "  $entry" }
close $report

write_db $::env(STAGE_DIR)/2_scan.odb
