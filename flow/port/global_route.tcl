# ============================================================================
# global_route.tcl : global route and timing repair on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/4_cts.odb
set reports $::env(STAGE_DIR)/reports

set_flow_parasitics
set_flow_dont_use
estimate_parasitics -placement

set ::clock_tree_built 1
read_flow_sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M6, below the top's M7. Clock nets start on M4.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

source $::env(FLOW_DIR)/common/spares.tcl
reserve_spare_tracks

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion_first.rpt -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Legalisation moves cells, so each repair ends with an incremental route of
# the nets it touched; the fanout limit is placement's
set_max_fanout 32 [current_design]
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

# Scan paths read up to 5 ps less hold slack at FF once extracted than on
# these parasitics, so hold keeps 5 ps in hand here
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

global_route -start_incremental
detailed_placement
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
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules and no diode cell, so the check must
# find nothing. A violation stops the stage, because nothing could mend it.
set antenna_nets [check_antennas -report_file $reports/5_grt_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

source $::env(FLOW_DIR)/port/report.tcl
write_stage_summary 5_grt global_route "after global route and repair" {slow fast} \
    [list "global route overflow  $overflow, worst edge $max_h horizontal and $max_v vertical"]

write_db $::env(STAGE_DIR)/5_grt.odb
