# ============================================================================
# saponite_shift.sdc : top-level constraints, scan shift mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 4000 [get_ports core_clk]

for {set port 0} {$port < 8} {incr port} {
    create_clock -name phy${port}_rx_clk -period 4000 [get_ports phy${port}_rx_clk]
    create_clock -name phy${port}_tx_clk -period 4000 [get_ports phy${port}_tx_clk]
}

create_clock -name ring_clk -period 4000 [get_ports ring_clk]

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

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every pin at 40% of the shift period. Chains
# 0 and 1 are the top's, then four for each port.
source /opt/signoff/sdc.tcl

set chain_clocks {core_clk ring_clk}
for {set port 0} {$port < 8} {incr port} {
    lappend chain_clocks core_clk phy${port}_rx_clk phy${port}_tx_clk ring_clk
}

foreach clock [lsort -unique $chain_clocks] {
    dict set outside_of $clock [at_mean_arrival $clock]
}

set chain 0
foreach clock $chain_clocks {
    set_input_delay  {*}[dict get $outside_of $clock] 1600 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $outside_of $clock] 1600 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set outside [dict get $outside_of core_clk]

set_input_delay  {*}$outside 1600 [get_ports {conv*_data conv*_epoch conv*_valid conv*_last}]
set_output_delay {*}$outside 1600 [get_ports conv*_ready]
set_input_delay  {*}$outside 1600 [get_ports {time_tick time_epoch}]
set_output_delay {*}$outside 1600 [get_ports node_*]

# ----------------------------------------------------------------------------
# PHY interfaces
# ----------------------------------------------------------------------------
for {set port 0} {$port < 8} {incr port} {
    set_input_delay  {*}[dict get $outside_of phy${port}_rx_clk] 1600 \
        [get_ports "phy${port}_rx_data phy${port}_rx_valid phy${port}_rx_sop"]
    set_output_delay {*}[dict get $outside_of phy${port}_tx_clk] 1600 \
        [get_ports "phy${port}_tx_data phy${port}_tx_valid phy${port}_tx_sop"]
}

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

for {set port 0} {$port < 8} {incr port} {
    # As core_rst_n, in the receive clock of the port
    set_max_delay -ignore_clock_latency 4000 -from [get_ports phy${port}_rx_rst_n]
    set_false_path -hold -from [get_ports phy${port}_rx_rst_n]

    # As core_rst_n, in the transmit clock of the port
    set_max_delay -ignore_clock_latency 4000 -from [get_ports phy${port}_tx_rst_n]
    set_false_path -hold -from [get_ports phy${port}_tx_rst_n]
}

# As core_rst_n, in the ring clock
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Chains never mix clocks, so only functional paths cross here. They keep the
# functional-mode bound of the faster clock's period, which is now the shift
# period for both clocks.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# As ring to core
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
