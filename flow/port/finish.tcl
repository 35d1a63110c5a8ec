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
read_routed_timing $stage_dir/5_route.spef

set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Slew and hold repair
# ----------------------------------------------------------------------------

# A long net whose extracted slew breaks the limit, or a scan path that still
# fails hold on extracted parasitics, is repaired here, and the port is
# routed again in detail
# The limit is taken 30 ps under the library's 320 ps for the repair: the
# new detailed route moves long nets by more than the resizer's margin, and
# the fast corner's slews on them came out 6 ps over the limit.
set_max_transition 290 [current_design]
# Hold is repaired to 4 ps and counted against the same figure: exp-s skipped
# this stage with no path under 0 ps here and read +0.1 ps at sign-off
# (runs/runs.rst 2.28), against +2.8 to +3.1 ps where the stage ran
set hold_margin 4
set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $hold_margin]]
set slews [sta::max_slew_violation_count]
# Setup is repaired to 10 ps, the most that the new detailed route moved a
# path (port_south of route-7: rxw_ready into rxw_data, +8.6 ps placed and
# -2.8 ps at sign-off), so a path short of that is counted too
set short_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 10]]
puts "on extracted parasitics: $failing hold paths under $hold_margin ps, $short_setup setup paths under 10 ps, $slews slew violations"

if {$failing + $short_setup + $slews > 0} {
    remove_fillers
    set_routing_layers -signal M2-M6 -clock M4-M6

    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    # 10 ps of slew and 4 ps of hold in hand, because the detailed route that
    # follows lays every wire again
    global_route -start_incremental
    set_max_fanout 32 [current_design]
    repair_design -slew_margin 10 -verbose
    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose

    # Only new and resized cells are legalised, so every other net keeps its
    # guide and its timing. They stay one site clear of their neighbours,
    # because an abutting cell can block a neighbour's pin access (DRT-1231).
    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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

    source $::env(FLOW_DIR)/common/fill.tcl
    place_fill

    # The router takes kept wires as fixed and lays new tracks beside them,
    # which left about 240 M1 and M2 spacing markers. Every signal wire goes,
    # the guides stay, and only the nets that the change touched are routed
    # again globally. The clock wires stay as the tree laid them, because
    # the repair never changes the tree.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

    detailed_route \
        -output_drc           $reports/6_eco_drc.rpt \
        -drc_report_iter_step 10 \
        -droute_end_iter      64 \
        -verbose              1
}

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_final_database $stage_dir
