# ============================================================================
# finish.tcl : timing on extracted parasitics and the final database
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/5_route.odb
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports

# The routed parasitics come from a session of their own, because extraction
# drops the router's patches from the database that it reads
read_routed_timing $stage_dir/5_route.spef

# ----------------------------------------------------------------------------
# Timing of the routed top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/report.tcl
foreach line [slack_table {slow fast} $::own_groups] { puts $line }

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_final_database $stage_dir
