# ============================================================================
# floorplan_pin_moved.tcl : moves one PHY pin across the port
# ============================================================================
# Reads CASE_INPUT, mirrors the shape of phy_rx_data[0] onto the opposite die
# edge and writes CASE_OUTPUT. check_floorplan.tcl must fail it on pin_sides.

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

set bterm [$block findBTerm "phy_rx_data\[0\]"]
if {$bterm eq "NULL"} { error "no phy_rx_data\[0\] in $::env(CASE_INPUT)" }

foreach bpin [$bterm getBPins] {
    set moved {}
    foreach box [$bpin getBoxes] {
        set x_low  [expr {[$die xMin] + [$die xMax] - [$box xMax]}]
        set x_high [expr {[$die xMin] + [$die xMax] - [$box xMin]}]
        set y_low  [expr {[$die yMin] + [$die yMax] - [$box yMax]}]
        set y_high [expr {[$die yMin] + [$die yMax] - [$box yMin]}]
        lappend moved [list [$box getTechLayer] $x_low $y_low $x_high $y_high]
    }
    odb::dbBPin_destroy $bpin
    set copy [odb::dbBPin_create $bterm]
    foreach shape $moved { odb::dbBox_create $copy {*}$shape }
    $copy setPlacementStatus PLACED
}

write_db $::env(CASE_OUTPUT)
