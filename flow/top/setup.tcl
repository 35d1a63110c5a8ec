# ============================================================================
# setup.tcl : cell and macro views of a top stage
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# Partition views of each stage corner; the SRAMs have a typical view only
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach library $::env(SAPONITE_MACRO_LIBS_[string toupper $corner]) {
        read_liberty {*}$corner_option $library
    }
}

# Nets from a top pin straight to a partition pin, such as the PHY pins. The
# partition's own port buffer serves each of them, so the top never buffers
# or repairs them.
proc straight_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set cells 0
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { incr cells }
        }
        if {$cells == 0} { lappend nets [$net getName] }
    }
    return $nets
}
