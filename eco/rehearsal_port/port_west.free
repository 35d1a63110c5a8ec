# Nets that sign-off's routing check named beside the changed net122 on
# release-5's port_west (Corner_Spacing on M4), routed again with the change
clknet_leaf_14_core_clk_regs
u_link_port.u_tx_fifo.g_entry[5].entry_clk
# Nets that sign-off's routing check named beside clknet_leaf_14_core_clk_regs,
# routed again above, on release-6's port_west (Corner_Spacing on M3)
_10765_
clknet_3_5_0_u_link_port.u_tx_fifo.g_entry[13].entry_clk
# The net that sign-off's routing check found beside the rerouted _10765_
# on release-6's port_west (Corner_Spacing on M3)
net4342
