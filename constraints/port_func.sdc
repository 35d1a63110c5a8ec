# ============================================================================
# port_func.sdc : port partition constraints, functional mode
# ============================================================================
# Units are ps and fF. Both port variants read this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 888.9 [get_ports core_clk]
create_clock -name phy_rx_clk -period 1280  [get_ports phy_rx_clk]
create_clock -name phy_tx_clk -period 1280  [get_ports phy_tx_clk]
create_clock -name ring_clk   -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4  [get_clocks {phy_rx_clk phy_tx_clk}]
set_clock_uncertainty -setup 300   [get_clocks ring_clk]
set_clock_uncertainty -hold  10    [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# The flow sets SDC_TEST_PINS=free in its environment, sign-off does not.
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
    # Free for the flow only, so that shift paths get hold repair. Both pins
    # reach every domain and are static while the chains shift, so 60% of the
    # shift period bounds them in place of any one clock's period.
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay [get_ports {scan_en test_mode}]
    }
    set_max_delay 2400 -from [get_ports {scan_en test_mode}]

    # The pins are static while the clocks run, and the flow needs only
    # their setup bound. Their input delay counts from the clock's source
    # edge, so once the tree is built every scan enable and gate enable
    # would read a hold miss of the whole clock insertion, and hold repair
    # would delay the pins by it. saponite_func.sdc cuts the same check.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
} else {
    # Scan muxes select functional data and clock gates follow their enables
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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
# core_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_output_delay {*}$outside 450 [get_ports {rxw_valid rxw_data rxw_epoch rxw_pair}]
set_input_delay  {*}$outside 450 [get_ports rxw_ready]
set_input_delay  {*}$outside 450 [get_ports {txw_valid txw_data txw_epoch txw_pair}]
set_output_delay {*}$outside 450 [get_ports txw_ready]

# ----------------------------------------------------------------------------
# PHY interfaces
# ----------------------------------------------------------------------------
set_input_delay  560 -clock phy_rx_clk [get_ports {phy_rx_data phy_rx_valid phy_rx_sop}]
set_output_delay 520 -clock phy_tx_clk [get_ports {phy_tx_data phy_tx_valid phy_tx_sop}]

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside 4000 [get_ports ring_in_*]
set_output_delay {*}$outside 4000 [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains do not shift in this mode, and 40% of each clock's period keeps
# their ends timed. As in port_shift.sdc, the setup budget has 200 ps more
# for the top's wires and buffers between the partition pin and the top scan
# pin (the routed top of release-1 used up to 161 ps over 40%,
# runs/saponite_budgets_func.txt), and the hold budget stays at 40%.
# Chains 0 to 3 are core, receive, transmit and ring.
set chain 0
foreach clock {core_clk phy_rx_clk phy_tx_clk ring_clk} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}$outside -max [expr {$budget + 200}] [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min $budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max [expr {$budget + 200}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min $budget [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and reaches only reset synchronisers.
# One period of its own clock bounds the spread of the release over the
# domain, so the minimum reset length still counts in that clock's cycles.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# As core_rst_n, in the receive clock
set_max_delay -ignore_clock_latency 1280 -from [get_ports phy_rx_rst_n]
set_false_path -hold -from [get_ports phy_rx_rst_n]

# As core_rst_n, in the transmit clock
set_max_delay -ignore_clock_latency 1280 -from [get_ports phy_tx_rst_n]
set_false_path -hold -from [get_ports phy_tx_rst_n]

# As core_rst_n, in the ring clock
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every crossing is a two-flop synchroniser on a Gray count or a session
# flag, or held data qualified by one. Each direction is bounded by the
# faster clock's period: held data then settles before its synchronised
# qualifier can pass it, and a Gray count never shows two steps in flight.

# Receive FIFO words and committed packet count, receive session flag
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]

# Read packet count and core session flag back to the receive side
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]

# Transmit FIFO words and packet count, core session flag
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]

# Sent packet count and transmit session flag back to the core side
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]

# Ring requests with held address and data, into the core domain
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core acknowledge, held read data and activity flag, into the ring domain
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring requests with held address and data, into the receive domain
set_max_delay -ignore_clock_latency 1280 -from [get_clocks ring_clk] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks phy_rx_clk]

# Receive acknowledge, held read data and activity flag, into the ring domain
set_max_delay -ignore_clock_latency 1280 -from [get_clocks phy_rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks ring_clk]

# Ring requests with held address and data, into the transmit domain
set_max_delay -ignore_clock_latency 1280 -from [get_clocks ring_clk] -to [get_clocks phy_tx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks phy_tx_clk]

# Transmit acknowledge, held read data and activity flag, into the ring domain
set_max_delay -ignore_clock_latency 1280 -from [get_clocks phy_tx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks ring_clk]
