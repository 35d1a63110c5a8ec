# ============================================================================
# check_floorplan.tcl : placed floorplan and scan against their targets
# ============================================================================
# The make target check-floorplan-LEVEL passes the level and its placed
# database in CHECK_LEVEL and CHECK_ODB.
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_ODB)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# utilisation: planned share of the core after routing, then the band that a
#   placed port must lie in (cells, taps and macros over the core, as
#   sign-off counts it). The clock tree, repair and hold buffers added 5.5
#   points from placement to routing in run signoff-7, so a placed port at
#   50 to 55% routes at 58% within about 2 points.
# phy_edges: die edge of each PHY pin group; every other pin faces the
#   opposite edge, or a notch edge at the top
# chains: clock port of each chain, by scan_in index. The top's chains from
#   index 2 on pass through the partitions and are checked for connection only.
# keep_out: least keep-out around a macro, in um
# signal_layer, supply_layer: highest routing layer for signals and supplies
set targets {
    port_west {
        utilisation  {58 50 55}
        phy_edges    {phy_* west}
        chains       {core_clk phy_rx_clk phy_tx_clk ring_clk}
        keep_out     2.16
        signal_layer M6
        supply_layer M6
    }
    port_south {
        utilisation  {58 50 55}
        phy_edges    {phy_* south}
        chains       {core_clk phy_rx_clk phy_tx_clk ring_clk}
        keep_out     2.16
        signal_layer M6
        supply_layer M6
    }
    saponite {
        utilisation  {}
        phy_edges    {phy0_* west phy1_* west phy2_* west phy3_* west
                      phy4_* south phy5_* south phy6_* south phy7_* south}
        chains       {core_clk ring_clk}
        keep_out     2.16
        signal_layer M7
        supply_layer M9
    }
}
if {![dict exists $targets $level]} {
    puts "FAIL level: no targets for $level"
    exit 1
}
set target [dict get $targets $level]

read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Corners of an odb polygon as a list of {x y} in database units
proc corners {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend found [list [$point getX] [$point getY]]
    }
    return $found
}

proc polygon_area {points} {
    set twice 0.0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x y
        lassign [lindex $points [expr {($index + 1) % $count}]] next_x next_y
        set twice [expr {$twice + double($x) * $next_y - double($next_x) * $y}]
    }
    return [expr {abs($twice) / 2}]
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

set core_area [polygon_area [corners [$block getCoreAreaPolygon]]]
set used_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match *DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $used_area / $core_area}]

verdict placed [expr {[llength $unplaced] == 0}] \
    [format "%d unplaced instances %s" [llength $unplaced] [lrange $unplaced 0 4]]

set band [dict get $target utilisation]
if {[llength $band]} {
    lassign $band planned lowest highest
    verdict utilisation [expr {$utilisation >= $lowest && $utilisation <= $highest}] \
        [format "%.1f%% of %.0f um2 (planned %s%%, allowed %s to %s%%)" \
            $utilisation [expr {$core_area / $dbu / $dbu}] $planned $lowest $highest]
} else {
    puts [format "NOTE utilisation: %.1f%% of %.0f um2, reported only" \
        $utilisation [expr {$core_area / $dbu / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# A 90-degree turn would put the cells' poly across the rows
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict orientation [expr {[llength $turned] == 0}] \
    "[llength $macros] macros, [llength $turned] turned by 90 degrees: [lrange $turned 0 4]"

# Every macro keeps its keep-out clear of standard cells; taps and end caps
# that bound the cut rows stand at its edge and are allowed.
set keep_out [expr {round([dict get $target keep_out] * $dbu)}]
set crowded {}
foreach inst $macros {
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $keep_out}]
    set bottom [expr {[$box yMin] - $keep_out}]
    set right  [expr {[$box xMax] + $keep_out}]
    set top    [expr {[$box yMax] + $keep_out}]
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $left && [$cell_box xMin] < $right &&
            [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
            lappend crowded "[$cell getName] by [$inst getName]"
        }
    }
}
verdict keep_out [expr {[llength $crowded] == 0}] \
    "[llength $crowded] cells within [dict get $target keep_out] um of a macro: [lrange $crowded 0 4]"

# ----------------------------------------------------------------------------
# Pins: sides and layers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_points [corners [$block getDieAreaPolygon]]

# The die edge that a pin touches: west, south, east, north, or inner for
# an edge of the notch of an L outline.
proc pin_edge {box} {
    global die die_points
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    set count [llength $die_points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $die_points $index] x y
        lassign [lindex $die_points [expr {($index + 1) % $count}]] next_x next_y
        set x_low  [expr {min($x, $next_x)}]
        set x_high [expr {max($x, $next_x)}]
        set y_low  [expr {min($y, $next_y)}]
        set y_high [expr {max($y, $next_y)}]
        if {$x_low == $x_high && ([$box xMin] == $x_low || [$box xMax] == $x_low) &&
            [$box yMin] >= $y_low && [$box yMax] <= $y_high} { return inner }
        if {$y_low == $y_high && ([$box yMin] == $y_low || [$box yMax] == $y_low) &&
            [$box xMin] >= $x_low && [$box xMax] <= $x_high} { return inner }
    }
    return none
}

# PHY pins face their PHY. At a partition the rest face the opposite edge, and
# at the L-shaped top they sit on the notch edges.
set opposite {west east east west south north north south}
set phy_edges [dict get $target phy_edges]
set other_edge [expr {$level eq "saponite" ? "inner" : [dict get $opposite [lindex $phy_edges 1]]}]

set signal_level [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set misplaced {}
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted $other_edge
    foreach {pattern edge} $phy_edges {
        if {[string match $pattern $name]} { set wanted $edge }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} {
        lappend misplaced "$name has no pin shape"
        continue
    }
    incr pin_count
    foreach box $boxes {
        set edge [pin_edge $box]
        if {$edge ne $wanted} { lappend misplaced "$name on $edge, not $wanted" }
        if {[[$box getTechLayer] getRoutingLevel] > $signal_level} {
            lappend high_pins "$name on [[$box getTechLayer] getName]"
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "$pin_count signal pins, [llength $misplaced] off their edge: [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict pin_layers [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] pins above [dict get $target signal_layer]: [lrange $high_pins 0 4]"

set routing_top [$block getMaxRoutingLayer]
verdict routing_setting [expr {$routing_top == $signal_level}] \
    "the database routes signals up to routing level $routing_top, the target is [dict get $target signal_layer] (level $signal_level)"

set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set high_wires {}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$special ? $supply_level : $signal_level}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $limit} {
                lappend high_wires "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                lappend high_wires "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
verdict wire_layers [expr {[llength $high_wires] == 0}] \
    "[llength $high_wires] nets above [dict get $target signal_layer] (supplies [dict get $target supply_layer]): [lrange [lsort -unique $high_wires] 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc output_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# A buffer or inverter that repair may put on a scan path
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] &&
                  [llength [input_iterms $inst]] == 1 && [llength [output_iterms $inst]] == 1}]
}

# The scan inputs, scan_out ports and partition scan_in pins that a net
# reaches, through repeaters.
proc scan_sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} { lappend found [list partition "[$inst getName]/$pin"] }
        } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            set next [[lindex [output_iterms $inst] 0] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_sinks $next] }
        }
    }
    return $found
}

# The flops whose D a net reaches through at most a few gates
proc fed_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found [$inst getName] }
        } elseif {$depth > 0 && ![$master isBlock]} {
            foreach output [output_iterms $inst] {
                if {[$output getNet] ne "NULL"} { lappend found {*}[fed_flops [$output getNet] [expr {$depth - 1}]] }
            }
        }
    }
    return $found
}

# The clock port that reaches a flop, back through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [lindex [input_iterms $driver] 0] }
        set net [$clock_pin getNet]
    }
    return ""
}

set chain_clocks [dict get $target chains]
set chained {}
array set in_chain {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        verdict chain_$chain 0 "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set flops {}
    set clocks {}
    set problems {}
    set end ""
    set net [$start getNet]
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend problems "[llength $sinks] scan sinks after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in"}]"
            break
        }
        lassign [lindex $sinks 0] kind item
        if {$kind ne "flop"} {
            set end $item
            break
        }
        if {[info exists in_chain([$item getName])]} {
            lappend problems "loop at [$item getName]"
            break
        }
        # A first stage may pass only to its own second stage, whose D it
        # already drives through the inverter or clear gate in front
        if {[llength $flops]} {
            set previous [[lindex $flops end] getName]
            if {[string match *sync_stage1* $previous] && [$item getName] ni [fed_flops $net 3]} {
                lappend problems "passes from $previous to [$item getName]"
            }
        }
        lappend flops $item
        set in_chain([$item getName]) 1
        lappend clocks [clock_root $item]
        set net [[lindex [output_iterms $item] 0] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$item getName] drives nothing"
            break
        }
    }
    if {[llength $flops] && [string match *sync_stage1* [[lindex $flops end] getName]]} {
        lappend problems "ends on [[lindex $flops end] getName]"
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "ends at '$end', not scan_out\[$chain\]"
    }
    set roots [lsort -unique $clocks]
    if {$roots ne [list $clock]} {
        lappend problems "clocked by {$roots}, not $clock"
    }
    if {![llength $flops]} { lappend problems "holds no flop" }
    lappend chained {*}$flops
    verdict chain_$chain [expr {[llength $problems] == 0}] \
        "[llength $flops] flops on $clock: [join [lrange $problems 0 4] {; }]"
}

# At the top the port chains pass through the partitions
if {$level eq "saponite"} {
    set broken {}
    set last_chain [expr {[llength $chain_clocks] + 4 * 8 - 1}]
    for {set chain [llength $chain_clocks]} {$chain <= $last_chain} {incr chain} {
        set port [expr {($chain - [llength $chain_clocks]) / 4}]
        set index [expr {($chain - [llength $chain_clocks]) % 4}]
        set start [$block findBTerm "scan_in\[$chain\]"]
        set sinks [expr {$start eq "NULL" || [$start getNet] eq "NULL" ? {} : [scan_sinks [$start getNet]]}]
        if {$sinks ne [list [list partition "u_port$port/scan_in\[$index\]"]]} {
            lappend broken "scan_in\[$chain\] reaches {$sinks}"
        }
        set source [[$block findInst u_port$port] findITerm "scan_out\[$index\]"]
        set sinks [expr {$source eq "NULL" || [$source getNet] eq "NULL" ? {} : [scan_sinks [$source getNet]]}]
        if {$sinks ne [list [list port "scan_out\[$chain\]"]]} {
            lappend broken "u_port$port/scan_out\[$index\] reaches {$sinks}"
        }
    }
    verdict partition_chains [expr {[llength $broken] == 0}] \
        "[expr {$last_chain + 1 - [llength $chain_clocks]}] chains through the ports: [lrange $broken 0 4]"
}

# Spare flops (spare_g*) stay out of the chains, and every other scan flop
# is in one
set loose {}
set spares 0
set chained_spares {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set name [$inst getName]
    if {[string match spare_g* $name]} {
        incr spares
        if {[info exists in_chain($name)]} { lappend chained_spares $name }
    } elseif {![info exists in_chain($name)]} {
        lappend loose $name
    }
}
verdict chained_flops [expr {[llength $loose] == 0}] \
    "[llength $chained] flops in chains, [llength $loose] scan flops outside them: [lrange $loose 0 4]"
verdict spare_flops [expr {[llength $chained_spares] == 0}] \
    "$spares spare flops, [llength $chained_spares] of them in a chain: [lrange $chained_spares 0 4]"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
