# ============================================================================
# cts.tcl : port clock trees and timing repair after them
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/3_place.odb
set block [ord::get_db_block]

read_flow_sdc
set_flow_parasitics
set_flow_dont_use

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# LVT BUFx12 throughout, on the M5 wire estimate of setup.tcl. The gated FIFO
# entries get their own subtrees below their ICGs, and the builder delays the
# free branches to match them. Without dummy loads the tree has 40% fewer
# cells for about 5 ps more skew. Leaves of 30 sinks left nine clock pins of
# port_west at up to 61.2 ps of slew at TT against 60 ps (run signoff-4), so
# a leaf drives at most 24.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

clock_tree_synthesis \
    -buf_list                     $clock_buffers \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         24 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets

set_propagated_clock [all_clocks]

# The builder's last cluster of a clock may gather far-apart sinks: in trial
# spares-2, port_south's clknet_leaf_9_phy_tx_clk drove 10 flops from y 4.6
# to 128 um, whose clock pins reached 81.2 ps of slew at TT against 60.
# Flops farther than 35 um from their leaf buffer get a buffer of their own,
# on the leaf buffer's own level, so that they keep the tree's depth
# (far_flops.tcl).
source $::env(FLOW_DIR)/common/far_flops.tcl
set block [ord::get_db_block]
puts "buffers for far flops: [buffer_far_flops $block [lindex $clock_buffers 0] 35 20 level]"

estimate_parasitics -placement
detailed_placement

# The spare flops are sinks of the tree now, and keep their place in it
source $::env(FLOW_DIR)/common/spares.tcl
protect_spare_flops

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again with the tree marked as built
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Most scan paths (QN straight to the next SI) sit at 0 to 6 ps of hold
# slack at FF, so every picosecond of hold margin costs about 300 buffers.
# 3 ps keeps the hold buffers near 2% of the cell area.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose

# optimize_mirroring is left out, as at placement
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/port/report.tcl
write_stage_summary 4_cts cts "after the clock tree and timing repair" {slow fast}

write_db $::env(STAGE_DIR)/4_cts.odb
