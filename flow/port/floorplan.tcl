# ============================================================================
# floorplan.tcl : port outline, rows, tracks and pin plan
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/1_synth.odb
set block [ord::get_db_block]
set level $::env(STAGE_LEVEL)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline from the routed area of run signoff-7 (RX_FIFO_DEPTH 16), scaled
# by the synthesized area at RX_FIFO_DEPTH 24:
#
#                                            port_west    port_south
#   synthesized cell area, 16 entries        2036.3 um2   2036.3 um2
#   routed cells, taps, tree, hold buffers   2595   um2   2548   um2
#   routed over synthesized                  1.274        1.251
#   synthesized cell area, 24 entries        2355.4 um2   2355.4 um2
#   routed area expected                     3001   um2   2947   um2
#   core 139.536 x 36.720 um                 5123.8 um2   5123.8 um2
#   routed utilisation expected              58.6%        57.5%
#
# The short side stays at the planned 38.88 um, so the pin edges keep their
# spacing and the arms of the top keep their length. The long side of
# 141.696 um (1.728 um x 82, on every routing pitch up to M7) gives the core
# above with 1.08 um margins, and a die of 5,509 um2.
set synthesized_area 2355.4
set outline_long     141.696
set outline_short    38.880
set core_margin      1.080

# The long side runs away from the PHY edge, so the two variants are
# transposes of each other.
if {$level eq "port_west"} {
    set width  $outline_long
    set height $outline_short
} else {
    set width  $outline_short
    set height $outline_long
}

set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}
puts [format "synthesized cell area %.1f um2, %.1f um2 in the outline's derivation" $cell_area $synthesized_area]

# port_south routed at 60.0% of its core in run route-9 against 58.2% for
# port_west on the same outline. Its core stands 0.54 um from the die on the
# long edges, which adds 1.08 um to every row and keeps the die, its pins and
# the top's floorplan as they are (5,274.5 um2 of core, 58.2% expected).
set side_margin [expr {$level eq "port_south" ? 0.540 : $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $side_margin $core_margin [expr {$width - $side_margin}] [expr {$height - $core_margin}]] \
    -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# The port routes up to M6. The top's M7 passes over it.
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# One tie cell per load, placed with it, instead of the netlist's single one
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

# Groups run from the end of the edge nearest the inner corner of the L
# (south on port_west, west on port_south), in the order of the ring and of
# the data flow. PHY receive and transmit face rxw_ and txw_ across the port.
set spine_groups {
    {ring_clk ring_rst_n ring_in_frame ring_in_data*}
    {rxw_valid rxw_ready rxw_pair* rxw_epoch* rxw_data*}
    {core_clk core_rst_n}
    {txw_valid txw_ready txw_pair* txw_epoch* txw_data*}
    {scan_en test_mode scan_in* scan_out*}
    {ring_out_frame ring_out_data*}
}
set phy_groups {
    {phy_rx_clk phy_rx_rst_n phy_rx_valid phy_rx_sop phy_rx_data*}
    {phy_tx_clk phy_tx_rst_n phy_tx_valid phy_tx_sop phy_tx_data*}
}

# Each port name of a group once, in pattern order and bus bits ascending
proc group_ports {patterns} {
    set names {}
    set all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lsearch -all -inline -glob $all $pattern]] {
            if {$name ni $names} { lappend names $name }
        }
    }
    return $names
}

# Pins on one edge, evenly on the layer's tracks, with empty slots between
# groups. West and east edges take M4, south and north edges M5, both within
# reach of a top routed to M7.
proc place_edge {edge groups} {
    global width height
    set gap_slots  4
    set pin_depth  0.192
    set pin_width  0.024
    set track      0.048
    set offset     0.012
    set end_margin 1.0

    set slots [expr {$gap_slots * ([llength $groups] - 1)}]
    foreach group $groups { incr slots [llength [group_ports $group]] }

    if {$edge in {west east}} {
        set layer M4
        set length $height
    } else {
        set layer M5
        set length $width
    }
    set step [expr {int(($length - 2 * $end_margin) / $slots / $track)}]
    if {$step < 1} { error "$slots pins do not fit the $edge edge" }
    set span  [expr {($slots - 1) * $step}]
    set first [expr {int((($length - $span * $track) / 2 - $offset) / $track)}]

    set slot 0
    foreach group $groups {
        foreach name [group_ports $group] {
            set along [expr {$offset + ($first + $slot * $step) * $track}]
            switch $edge {
                west  { set location [list [expr {$pin_depth / 2}] $along] }
                east  { set location [list [expr {$width - $pin_depth / 2}] $along] }
                south { set location [list $along [expr {$pin_depth / 2}]] }
                north { set location [list $along [expr {$height - $pin_depth / 2}]] }
            }
            set size [expr {$edge in {west east} ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            incr slot
        }
        incr slot $gap_slots
    }
}

if {$level eq "port_west"} {
    place_edge west $phy_groups
    place_edge east $spine_groups
} else {
    place_edge south $phy_groups
    place_edge north $spine_groups
}

# Every port must have found its group
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin group"
    }
}

write_db $::env(STAGE_DIR)/2_floorplan.odb
