# ============================================================================
# finish.tcl : hold repair on extracted parasitics and the final database
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/5_route.odb
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file delete $reports/6_eco_drc.rpt

# The routed parasitics come from a session of their own, because extraction
# drops the router's patches from the database that it reads
set spef $stage_dir/5_route.spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_flow_sdc
foreach corner {slow fast} { read_spef -corner $corner $spef }

set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# A scan path that still fails hold on extracted parasitics gets a buffer
# here, and only the nets that the change touched are routed again
set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0]]
puts "hold failures on extracted parasitics: $failing"

if {$failing > 0} {
    remove_fillers
    set_routing_layers -signal M2-M6 -clock M4-M6

    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    repair_timing -hold -hold_margin 2 -verbose

    # Only the new buffers are legalised, one site clear of their neighbours.
    # Moving old cells would leave wires of untouched nets over their pins,
    # and an abutting buffer can block a neighbour's pin access.
    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set added_names [lmap inst $added {$inst getName}]
    set_placement_padding -instances [get_cells $added_names] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $added_names] -left 0 -right 0
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # New and resized cells lose the wires of all their nets
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "nets routed again: [dict size $touched]"

    global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

    # A new buffer can take the access point of a neighbour's pin on a net
    # that kept its wire (DRT-1231). That net loses its wire too, and the
    # route runs again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc           $reports/6_eco_drc.rpt \
                -drc_report_iter_step 10 \
                -droute_end_iter      64 \
                -verbose              1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0 || $attempt == 3} { error $message }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "route again without the wire of [$net getName], whose pin $pin lost its access point"
        }
    }

    source $::env(FLOW_DIR)/port/fill.tcl
    place_fill
}

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# The netlist leaves out cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $stage_dir/6_final.v
write_def $stage_dir/6_final.def
write_db  $stage_dir/6_final.odb
