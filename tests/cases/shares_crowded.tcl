# ============================================================================
# shares_crowded.tcl : a port crowded past its utilisation band
# ============================================================================
# Reads CASE_INPUT, adds BUFx2 cells named crowd_case_N along the rows from
# the bottom until the used area stands 3 points above the planned 58% plus
# its band of 2, and writes CASE_OUTPUT. tools/shares.tcl must fail it on
# utilisation and pass it on hold_share.

read_db $::env(CASE_INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer eq "NULL"} { error "no BUFx2_ASAP7_75t_R in $::env(CASE_INPUT)" }

set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy]}]
}
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set target [expr {(58 + 2 + 3) / 100.0 * $core_area}]

set area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x + [$buffer getWidth] <= [$box xMax]} {incr x [$buffer getWidth]} {
        if {$used_area >= $target} break
        set inst [odb::dbInst_create $block $buffer crowd_case_$count]
        $inst setLocation $x [$box yMin]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus PLACED
        set used_area [expr {$used_area + $area}]
        incr count
    }
}
puts [format "added %d buffers, used area %.1f%% of the rows" $count [expr {100.0 * $used_area / $core_area}]]

write_db $::env(CASE_OUTPUT)
