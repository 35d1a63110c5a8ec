# ============================================================================
# port_shift.sdc : port partition constraints, scan shift mode
# ============================================================================
# Units are ps and fF. Both port variants read this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 4000 [get_ports core_clk]
create_clock -name phy_rx_clk -period 4000 [get_ports phy_rx_clk]
create_clock -name phy_tx_clk -period 4000 [get_ports phy_tx_clk]
create_clock -name ring_clk   -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold  10  [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Scan muxes select the chains and every clock gate is open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every top pin at 40% of the shift period,
# and each chain runs from a partition pin straight to a top scan pin. The
# partition's setup budget is that 40% and 200 ps for the top's wires and
# buffers: the routed top of release-1 used 1,600 to 1,765 ps of a 1,600 ps
# budget (runs/saponite_budgets_shift.txt). The hold budget stays at 40%,
# since the top's wires may be shorter on another chain. Chains 0 to 3 are
# core, receive, transmit and ring.
source /opt/signoff/sdc.tcl

set chain 0
foreach clock {core_clk phy_rx_clk phy_tx_clk ring_clk} {
    dict set outside_of $clock [at_mean_arrival $clock]
    set_input_delay  {*}[dict get $outside_of $clock] -max 1800 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}[dict get $outside_of $clock] -min 1600 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $outside_of $clock] -max 1800 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[dict get $outside_of $clock] -min 1600 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set outside [dict get $outside_of core_clk]

set_output_delay {*}$outside 1600 [get_ports {rxw_valid rxw_data rxw_epoch rxw_pair}]
set_input_delay  {*}$outside 1600 [get_ports rxw_ready]
set_input_delay  {*}$outside 1600 [get_ports {txw_valid txw_data txw_epoch txw_pair}]
set_output_delay {*}$outside 1600 [get_ports txw_ready]

# ----------------------------------------------------------------------------
# PHY interfaces
# ----------------------------------------------------------------------------
set_input_delay  {*}[dict get $outside_of phy_rx_clk] 1600 [get_ports {phy_rx_data phy_rx_valid phy_rx_sop}]
set_output_delay {*}[dict get $outside_of phy_tx_clk] 1600 [get_ports {phy_tx_data phy_tx_valid phy_tx_sop}]

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set outside [dict get $outside_of ring_clk]

set_input_delay  {*}$outside 1600 [get_ports ring_in_*]
set_output_delay {*}$outside 1600 [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and reaches only reset synchronisers,
# which are left out of the chains. One shift period bounds the spread of
# the release, as one functional period does in functional mode.
set_max_delay -ignore_clock_latency 4000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# As core_rst_n, in the receive clock
set_max_delay -ignore_clock_latency 4000 -from [get_ports phy_rx_rst_n]
set_false_path -hold -from [get_ports phy_rx_rst_n]

# As core_rst_n, in the transmit clock
set_max_delay -ignore_clock_latency 4000 -from [get_ports phy_tx_rst_n]
set_false_path -hold -from [get_ports phy_tx_rst_n]

# As core_rst_n, in the ring clock
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Chains never mix clocks, so only functional paths cross here. They keep the
# functional-mode bound of the faster clock's period, which is now the shift
# period for every clock.

# Receive FIFO words and committed packet count, receive session flag
set_max_delay -ignore_clock_latency 4000 -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]

# Read packet count and core session flag back to the receive side
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]

# Transmit FIFO words and packet count, core session flag
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]

# Sent packet count and transmit session flag back to the core side
set_max_delay -ignore_clock_latency 4000 -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]

# Ring requests with held address and data, into the core domain
set_max_delay -ignore_clock_latency 4000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core acknowledge, held read data and activity flag, into the ring domain
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring requests with held address and data, into the receive domain
set_max_delay -ignore_clock_latency 4000 -from [get_clocks ring_clk] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks phy_rx_clk]

# Receive acknowledge, held read data and activity flag, into the ring domain
set_max_delay -ignore_clock_latency 4000 -from [get_clocks phy_rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks ring_clk]

# Ring requests with held address and data, into the transmit domain
set_max_delay -ignore_clock_latency 4000 -from [get_clocks ring_clk] -to [get_clocks phy_tx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks phy_tx_clk]

# Transmit acknowledge, held read data and activity flag, into the ring domain
set_max_delay -ignore_clock_latency 4000 -from [get_clocks phy_tx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks ring_clk]
