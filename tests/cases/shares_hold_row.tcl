# ============================================================================
# shares_hold_row.tcl : rows of extra hold buffers in a port
# ============================================================================
# Reads CASE_INPUT, adds BUFx2 cells named hold_case_N along the rows from
# the bottom until hold buffers take 9% of the standard-cell area, and
# writes CASE_OUTPUT. tools/shares.tcl must fail it on hold_share.

read_db $::env(CASE_INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer eq "NULL"} { error "no BUFx2_ASAP7_75t_R in $::env(CASE_INPUT)" }

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}

# Buffers stand side by side on each row in turn, over the cells there
set area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x + [$buffer getWidth] <= [$box xMax]} {incr x [$buffer getWidth]} {
        if {$hold_area >= 0.09 * $cell_area} break
        set inst [odb::dbInst_create $block $buffer hold_case_$count]
        $inst setLocation $x [$box yMin]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus PLACED
        set hold_area [expr {$hold_area + $area}]
        set cell_area [expr {$cell_area + $area}]
        incr count
    }
}
puts "added $count hold buffers, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of standard-cell area"

write_db $::env(CASE_OUTPUT)
