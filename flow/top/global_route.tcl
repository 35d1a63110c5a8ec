# ============================================================================
# global_route.tcl : global route and timing repair on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/clock_cells.tcl

read_db $::env(STAGE_DIR)/4_cts.odb
set reports $::env(STAGE_DIR)/reports

read_flow_sdc
set_flow_parasitics
set_flow_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
read_flow_sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layers and capacity as every routing stage sets them (setup.tcl)
set_flow_route_capacity

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion_first.rpt -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# The straight PHY nets stay as they are, and legalisation moves cells, so
# each repair ends with an incremental route of the nets it touched
set_dont_touch [get_nets [straight_nets]]
set_dont_touch [get_cells [straight_buffers]]
set before [slack_table {slow fast} $own_groups]

# The fanout limit is placement's
set_max_fanout 32 [current_design]
repair_design

# The router takes some nets from the spines to the corner region round
# through the channels between partitions and the die-edge bands, and
# repair_design lays their repeaters along those routes, far from any row.
# Legalisation may move a cell up to 100 um (route-9: 92 of 243 new buffers
# over partitions or channels, 10 unplaced at the default of 27 um, and
# 61 um the longest move). The clock tree's cells stay where the tree
# stage put them (clock_cells.tcl).
set legal_reach {-max_displacement {100 100}}

global_route -start_incremental
set locked [lock_clock_cells]
detailed_placement {*}$legal_reach
unlock_cells $locked
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose

global_route -start_incremental
set locked [lock_clock_cells]
detailed_placement {*}$legal_reach
unlock_cells $locked
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt

check_placement -verbose
global_connect

# A full route of the repaired netlist gives the guides for the detailed
# router and the overflow that the summary records
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $log -> max_h max_v overflow]} {
    error "no congestion report in the global route log"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

write_stage_summary 5_grt global_route "after global route and repair" {slow fast} \
    [concat [list "global route overflow  $overflow, worst edge $max_h horizontal and $max_v vertical" "" \
        "Slack of the same groups before repair"] $before]

write_db $::env(STAGE_DIR)/5_grt.odb
