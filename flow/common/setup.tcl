# ============================================================================
# setup.tcl : libraries, parasitics and cell limits for a stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "slow"}]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Timing groups on output pins in the SIMPLE libraries
suppress_message STA 1212

# One corner a session, so a view or a report never mixes slow and fast
# delays. Only timing repair after the clock tree loads "slow fast", so that
# setup and hold are repaired together. Releases are named, because a newer
# SIMPLE RVT FF file sits beside the platform's own.
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set corner_tag [dict get {slow SS typical TT fast FF} $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty {*}$corner_option \
                [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release.lib*]
        }
    }
}

# ----------------------------------------------------------------------------
# Cells the resizer leaves alone
# ----------------------------------------------------------------------------

# The stock list plus DFFHQx4, which has no scan twin
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

proc set_flow_parasitics {} {
    global platform
    source $platform/setRC.tcl

    # Clock trunks run on M5, whose resistance is far below the platform's
    # clock estimate of 51 ohm/um
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow times the shift paths too, so scan_en and test_mode stay free
proc read_flow_sdc {} {
    set ::env(SDC_TEST_PINS) free
    read_sdc $::env(STAGE_SDC)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers,
# before or after the tree
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { error "[$net getName] has no driver" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG*    { set net [[$inst findITerm CLK] getNet] }
            BUF*    -
            INV*    -
            HB*     { set net [[$inst findITerm A] getNet] }
            default { error "clock of [$iterm getName /] passes [$inst getName]" }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The netlist leaves out cells without logic. Placement blockages, the
# spare groups' halos among them, have served once the level is routed, and
# KLayout would write them into the GDS on a layer of their own.
# The placement blockages that the flow made. The one that the database
# makes over the top's notch, outside its L-shaped core, cannot be removed
# (ODB-1112).
proc remove_placement_blockages {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSystemReserved]} { odb::dbBlockage_destroy $blockage }
    }
}

proc write_final_database {stage_dir} {
    remove_placement_blockages
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $stage_dir/6_final.v
    write_def $stage_dir/6_final.def
    write_db  $stage_dir/6_final.odb
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF. It
# is read again after the SDC, whose set_load is timed wrongly until then.
proc read_routed_timing {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_flow_sdc
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Router markers of the last detailed route, one "violation type" line each
proc router_markers {reports} {
    set markers 0
    foreach report [glob -nocomplain $reports/5_route_drc.rpt $reports/6_eco_drc.rpt] {
        set file [open $report]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    return $markers
}
