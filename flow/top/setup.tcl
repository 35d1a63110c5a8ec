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

# The partitions' views give their output arcs about 15 ps more delay at FF
# than flat timing through their netlists (158.3 against 146.5 ps from
# u_port2's core_clk pin to rxw_data[32], run flat-1), which hid hold misses
# into the spines from the top's repair. The top's flow derates the views'
# early arcs by a further 9%, and sign-off keeps the constraints' 5%.
proc read_flow_sdc {} {
    set ::env(SDC_TEST_PINS) free
    read_sdc $::env(STAGE_SDC)
    set partitions [get_cells -quiet u_port*]
    if {[llength $partitions]} { set_timing_derate -early 0.86 -cell_delay $partitions }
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
