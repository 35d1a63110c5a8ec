# Nets that sign-off's routing check named beside the changed net _02619_
# on release-6's top (Corner_Spacing on M3, Lef58EolKeepOut on M4), routed
# again with the change
_39723_
clknet_3_7__leaf_g_spine[4].u_spine.u_receive_input.g_entry[1].entry_clock
# The net that sign-off's routing check found beside the rerouted _39723_
# on release-6's top (Corner_Spacing on M3)
net4814
# The nets that sign-off's routing check found beside the rerouted _39723_
# and net4814 on release-6's top (Corner_Spacing on M3)
_00069_
_03278_
