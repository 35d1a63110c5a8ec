# ============================================================================
# shares.tcl : hold-buffer share, Vt mix, utilisation and channels
# ============================================================================

set level      $::env(CHECK_LEVEL)
set database   $::env(CHECK_ODB)
set partitions [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : {}}]
set report     [open $::env(CHECK_REPORT) w]
set failures   0

source [file join [file dirname [info script]] verdict.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# hold_share, slvt_share: percent limits of the specification, section 8
# utilisation: planned percent of the core and the band allowed around it,
#   as the floorplan check takes it; empty where the level has no target
# channel: widest plain channel between partitions, in um
set targets {
    port_west  { hold_share 8 slvt_share 32 utilisation {58 2} channel {} }
    port_south { hold_share 8 slvt_share 32 utilisation {58 2} channel {} }
    saponite   { hold_share 8 slvt_share 32 utilisation {}     channel 12 }
}
set target [level_target $targets $level]
set block  [read_check_database $database]
set dbu   [$block getDbUnitsPerMicron]

say "Shares of $level in $database, written by tools/shares.tcl"
say ""

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Standard cells leave out taps, fill and decaps, and macros count only in
# the utilisation. Hold buffers are the resizer's hold* instances.
set cells      0
set cell_area  0.0
set used_area  0.0
set slvt       0
set hold_cells 0
set hold_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} continue
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name] || [$master isEndCap]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    verdict cells 0 "no standard cells in $database"
    exit 1
}

say [format "%-24s %10d" "standard cells" $cells]
say [format "%-24s %10.1f um2" "standard-cell area" $cell_area]
say [format "%-24s %10d, %.1f um2" "hold buffers" $hold_cells $hold_area]
say [format "%-24s %10d" "SLVT cells" $slvt]
say ""

set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_share [expr {$hold_share < [dict get $target hold_share]}] \
    [format "%.2f%% of standard-cell area, under %s%%" $hold_share [dict get $target hold_share]]

set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$slvt_share <= [dict get $target slvt_share]}] \
    [format "%.2f%% of cells, at most %s%%" $slvt_share [dict get $target slvt_share]]

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, which is L-shaped at the top
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set next [$points get [expr {($index + 1) % [$points size]}]]
    set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
}
set core_area [expr {abs($twice) / 2 / $dbu / $dbu}]
set utilisation [expr {100.0 * $used_area / $core_area}]

if {[llength [dict get $target utilisation]]} {
    lassign [dict get $target utilisation] planned band
    verdict utilisation [expr {abs($utilisation - $planned) <= $band}] \
        [format "%.1f%% of %.0f um2, planned %s%% within %s points" $utilisation $core_area $planned $band]
} else {
    say [format "NOTE utilisation: %.1f%% of %.0f um2, no target at this level" $utilisation $core_area]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# Each partition faces its nearest neighbour to the east and north across a
# channel, where the two overlap along it. Cells placed in a channel are
# counted for the record.
proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc cells_inside {x_low y_low x_high y_high} {
    global block dbu
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x_low * $dbu && [$box xMax] <= $x_high * $dbu &&
            [$box yMin] >= $y_low * $dbu && [$box yMax] <= $y_high * $dbu} { incr count }
    }
    return $count
}

if {[dict get $target channel] ne ""} {
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $partitions} { lappend copies $inst }
    }
    if {[llength $copies] < 2} {
        verdict channels 0 "[llength $copies] instances of {$partitions}, no channel to measure"
    }

    set channels {}
    foreach inst $copies {
        lassign [box_um $inst] x1 y1 x2 y2
        foreach side {east north} {
            set nearest ""
            foreach other $copies {
                if {$other eq $inst} continue
                lassign [box_um $other] u1 v1 u2 v2
                if {$side eq "east"} {
                    set overlap [expr {min($y2, $v2) - max($y1, $v1)}]
                    set gap [expr {$u1 - $x2}]
                    set span [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]]
                } else {
                    set overlap [expr {min($x2, $u2) - max($x1, $u1)}]
                    set gap [expr {$v1 - $y2}]
                    set span [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1]
                }
                if {$overlap <= 0 || $gap < 0} continue
                if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $other $gap $overlap $span] }
            }
            if {$nearest ne ""} { lappend channels [list $inst {*}$nearest] }
        }
    }

    set widest [dict get $target channel]
    say [format "%-22s %10s %10s %8s" channel "width (um)" "length" cells]
    foreach channel $channels {
        lassign $channel inst other gap overlap span
        set name "[$inst getName]-[$other getName]"
        say [format "%-22s %10.2f %10.2f %8d" $name $gap $overlap [cells_inside {*}$span]]
    }
    foreach channel $channels {
        lassign $channel inst other gap
        verdict channel/[$inst getName]-[$other getName] [expr {$gap <= $widest}] \
            [format "%.2f um, at most %s" $gap $widest]
    }
    if {[llength $copies] >= 2 && [llength $channels] == 0} {
        verdict channels 0 "no two partitions face each other"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

say ""
say "Routing layers are judged by sign-off's routing check (top_layer)."
say "shares $level: $failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
