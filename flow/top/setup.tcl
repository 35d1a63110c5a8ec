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

# Nets from a top pin to a partition pin, such as the PHY pins, straight or
# through the top's one port buffer, and the PHY clocks, which are never
# buffered at the top. Their timing is the partitions' and the PHY budgets',
# so the top's repair leaves these nets and their buffers alone.
proc straight_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set cells {}
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { lappend cells $iterm }
        }
        if {[llength $cells] == 0} {
            lappend nets [$net getName]
            continue
        }
        set inst [[lindex $cells 0] getInst]
        if {[llength $cells] != 1 || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} continue
            if {[llength [$other getBTerms]]} continue
            set partitions 1
            foreach load [$other getITerms] {
                if {[$load getInst] ne $inst && ![[[$load getInst] getMaster] isBlock]} { set partitions 0 }
            }
            if {$partitions} { lappend nets [$net getName] [$other getName] }
        }
    }
    return $nets
}

# The top's buffers on those nets
proc straight_buffers {} {
    set buffers {}
    foreach name [straight_nets] {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} { dict set buffers [$inst getName] 1 }
        }
    }
    return [dict keys $buffers]
}

# ----------------------------------------------------------------------------
# Global route capacity
# ----------------------------------------------------------------------------

# Signals on M2 to M7, clocks from M4; M8 and M9 carry the power mesh.
# M2 holds the cells' pins, and most of the detailed router's violations:
# half its tracks stay free, and half of M2 and M3 over each spare group.
# The global router keeps none of this in the database, so a later stage
# that routes globally sets it again: the global route stage and the eco
# stage do (records 2.41 and 2.43).
proc set_flow_route_capacity {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3-M7 0.25
    source $::env(FLOW_DIR)/common/spares.tcl
    reserve_spare_tracks
}
