# Nets that sign-off's routing check named beside the changed net122 on
# release-5's port_west (Corner_Spacing on M4), routed again with the change
clknet_leaf_14_core_clk_regs
u_link_port.u_tx_fifo.g_entry[5].entry_clk
