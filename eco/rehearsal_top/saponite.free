# Nets that sign-off's routing check named beside the changed net _02619_
# on release-6's top (Corner_Spacing on M3, Lef58EolKeepOut on M4), routed
# again with the change
_39723_
clknet_3_7__leaf_g_spine[4].u_spine.u_receive_input.g_entry[1].entry_clock
# Listing the nets of each later marker as well did not converge on
# release-6's top: every round of routing them again left new markers
# between them and held neighbours (4 markers with no net listed, 1 with
# the two above, then 2, 2, 1, 1, 2, 4 and 9 as 13 more nets were added;
# runs/runs.rst, record 2.39). The two nets above leave one marker, the
# fewest.
