# ============================================================================
# cts_repair.tcl : timing repair at both corners after the clock trees
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/top/clock_cells.tcl

read_db $::env(STAGE_DIR)/4_tree.odb
set block [ord::get_db_block]

read_flow_sdc
set_flow_parasitics
set_flow_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again with the tree marked as built
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Scan chains along the clock leaves, ahead of the hold repair
source $::env(FLOW_DIR)/top/scan_reorder.tcl
scan_reorder $block $::env(STAGE_DIR)/reports/3_scan_chains.txt $::env(STAGE_DIR)/reports/4_scan_chains.txt
estimate_parasitics -placement

set before [slack_table {slow fast} $own_groups]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Most scan paths (QN straight to the next SI) miss hold at FF by 25 to
# 30 ps and take a buffer or two each: a margin of 5 ps cost 7,652 buffers
# (6.8% of the cell area), so the margin is the ports' 3 ps.
set_dont_touch [get_nets [straight_nets]]
set_dont_touch [get_cells [straight_buffers]]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose

# optimize_mirroring is left out: two builds of one commit flipped two
# cells differently after it (runs exp-b and route-7), and nothing else in
# the placement differed. The clock tree's cells stay where the tree stage
# put them (clock_cells.tcl).
set locked [lock_clock_cells]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_stage_summary 4_cts cts_repair "after the clock trees and timing repair" {slow fast} \
    [concat [list "Slack of the same groups before repair"] $before]

write_db  $::env(STAGE_DIR)/4_cts.odb
write_def $::env(STAGE_DIR)/4_cts.def
