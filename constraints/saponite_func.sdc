# ============================================================================
# saponite_func.sdc : top-level constraints, functional mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888.9 [get_ports core_clk]

for {set port 0} {$port < 8} {incr port} {
    create_clock -name phy${port}_rx_clk -period 1280 [get_ports phy${port}_rx_clk]
    create_clock -name phy${port}_tx_clk -period 1280 [get_ports phy${port}_tx_clk]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4  [get_clocks {phy*_rx_clk phy*_tx_clk}]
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
    # would read a hold miss of the whole clock insertion.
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

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside 400 [get_ports {conv*_data conv*_epoch conv*_valid conv*_last}]
set_output_delay {*}$outside 400 [get_ports conv*_ready]
set_input_delay  {*}$outside 400 [get_ports {time_tick time_epoch}]
set_output_delay {*}$outside 360 [get_ports node_*]

# ----------------------------------------------------------------------------
# PHY interfaces
# ----------------------------------------------------------------------------
for {set port 0} {$port < 8} {incr port} {
    set_input_delay  560 -clock phy${port}_rx_clk [get_ports "phy${port}_rx_data phy${port}_rx_valid phy${port}_rx_sop"]
    set_output_delay 520 -clock phy${port}_tx_clk [get_ports "phy${port}_tx_data phy${port}_tx_valid phy${port}_tx_sop"]
}

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside 4000 [get_ports ring_in_*]
set_output_delay {*}$outside 4000 [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 and 1 are the top's, then four for each port. The chains do not
# shift in this mode, and 40% of each clock's period keeps their ends timed.
set chain_clocks {core_clk ring_clk}
for {set port 0} {$port < 8} {incr port} {
    lappend chain_clocks core_clk phy${port}_rx_clk phy${port}_tx_clk ring_clk
}

foreach clock [lsort -unique $chain_clocks] {
    dict set outside_of $clock [at_mean_arrival $clock]
}

set chain 0
foreach clock $chain_clocks {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}[dict get $outside_of $clock] $budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $outside_of $clock] $budget [get_ports "scan_out\[$chain\]"]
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

for {set port 0} {$port < 8} {incr port} {
    # As core_rst_n, in the receive clock of the port
    set_max_delay -ignore_clock_latency 1280 -from [get_ports phy${port}_rx_rst_n]
    set_false_path -hold -from [get_ports phy${port}_rx_rst_n]

    # As core_rst_n, in the transmit clock of the port
    set_max_delay -ignore_clock_latency 1280 -from [get_ports phy${port}_tx_rst_n]
    set_false_path -hold -from [get_ports phy${port}_tx_rst_n]
}

# As core_rst_n, in the ring clock
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The top's ring node and its core domain exchange session flags and held
# request data through two-flop synchronisers. Each direction is bounded by
# the faster clock's period: held data then settles before its synchronised
# qualifier can pass it, and each flag is one bit of a handshake
# (rtl/lib/crossing_session.sv, ring_node.sv and ring_agent.sv), so no
# value of several bits crosses through the synchronisers.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# As ring to core, for the acknowledge, read data and the core's flags
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
