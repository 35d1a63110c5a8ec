# ============================================================================
# latency_groups_late_flop.tcl : one playout flop clocked 300 ps late
# ============================================================================
# Reads CASE_INPUT, puts sixteen delay cells (about 300 ps at SS) ahead of the
# clock pin of the first u_playout flop by name and writes CASE_OUTPUT.
# tools/latency_groups.tcl must fail it on insertion, with that flop alone
# over 600 ps.

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[string match u_playout.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] == 0} { error "no u_playout flop in $::env(CASE_INPUT)" }
set flop [lindex [lsort $flops] 0]
set pin [sta::find_pin $flop/CLK]
lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y

for {set count 0} {$count < 16} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name case_late_ -net_name case_late_
}
detailed_placement
puts "delayed $flop/CLK"

write_db $::env(CASE_OUTPUT)
