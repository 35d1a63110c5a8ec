# ============================================================================
# clock_cells.tcl : the clock tree's cells held in place while the repair
# stages legalise
# ============================================================================

# The tree stage balances each register branch with a chain of delay cells
# beside its clock gate or leaf buffer. A plain legalisation after the
# repair pushes these cells aside like any other, and a chain pulled apart
# gets long wires of weak drivers: in the run of record 2.45 the legalisations of
# cts_repair.tcl and global_route.tcl moved 638 of the 3,769 tree cells, 60
# delay cells by more than 5 um and one by 14.4 um, and the branch of
# g_spine[4].u_spine.u_receive_input.g_entry[0] arrived 78 ps later on the
# routed top than on the tree stage's estimate. The repair stages
# therefore lock every placed cell of the clock networks, as the finish and
# eco stages lock every cell that they did not change, and unlock them
# after.

# Cells of the clock networks: buffers, inverters and clock gates reached
# from the clock inputs of the top through buffers, inverters and clock
# gates. Flops, SRAMs and partitions end the walk.
proc clock_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set seen {}
    set nets {}
    foreach name {core_clk ring_clk} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "clock_cells: no top pin $name" }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} continue
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $cells
}

# Locks the placed cells of the clock networks and returns them
proc lock_clock_cells {} {
    set locked {}
    foreach inst [clock_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "clock tree cells locked for legalisation: [llength $locked]"
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
