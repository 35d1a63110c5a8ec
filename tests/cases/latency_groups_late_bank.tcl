# ============================================================================
# latency_groups_late_bank.tcl : bank 0 read clock made 170 ps late
# ============================================================================
# Reads CASE_INPUT, puts six delay cells (about 170 ps at SS) ahead of the
# rclk pin of bank 0 and writes CASE_OUTPUT. tools/latency_groups.tcl must
# fail it on GR_skew.

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin [get_pins u_bank0.u_ram.u_sram/rclk]
if {[llength $pin] == 0} { error "no u_bank0.u_ram.u_sram/rclk in $::env(CASE_INPUT)" }
lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y

for {set count 0} {$count < 6} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name case_late_ -net_name case_late_
}
detailed_placement

write_db $::env(CASE_OUTPUT)
