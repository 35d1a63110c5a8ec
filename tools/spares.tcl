# ============================================================================
# spares.tcl : spare-cell share, reach and ties
# ============================================================================

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_ODB)
set report   [open $::env(CHECK_REPORT) w]
set failures 0

source [file join [file dirname [info script]] verdict.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# share: band of spare area in percent of standard-cell area
# distance: farthest point of the rows from the nearest group, in um
set targets {
    port_west  { share {1 2} distance 30 }
    port_south { share {1 2} distance 30 }
    saponite   { share {1 2} distance 50 }
}
set roles {flop_0 flop_1 nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi22 oai22 xor2 buffer hold tie}

set target [level_target $targets $level]
set block  [read_check_database $database]
set dbu [$block getDbUnitsPerMicron]

say "Spare cells of $level in $database, written by tools/spares.tcl"
say ""

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Standard cells leave out macros, taps, fill, decaps and end caps. Every
# spare_g* instance counts as a spare, its group's tie cell included.
proc excluded {master} {
    return [expr {[$master isBlock] || [$master isFiller] || [$master isEndCap] ||
                  [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_WELLTAP"}]
}

set cells      0
set cell_area  0.0
set spares     0
set spare_area 0.0
set masters    [dict create]
set groups     [dict create]
set strays     {}
set unplaced   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set spare [string match spare_g* [$inst getName]]
    if {!$spare && [excluded $master]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {!$spare} continue

    incr spares
    set spare_area [expr {$spare_area + $area}]
    dict incr masters $name
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {[regexp {^(spare_g\d+)_(.+)$} [$inst getName] -> group role]} {
        dict set groups $group $role $inst
    } else {
        lappend strays [$inst getName]
    }
}
if {$cells == 0} {
    verdict cells 0 "no standard cells in $database"
    exit 1
}

say [format "%-24s %10d" "standard cells" $cells]
say [format "%-24s %10.1f um2" "standard-cell area" $cell_area]
say [format "%-24s %10d, %.1f um2" "spare cells" $spares $spare_area]
say [format "%-24s %10d" "spare groups" [dict size $groups]]
say ""
say "Spare cells by master:"
say [format "  %-24s %6s" master cells]
foreach name [lsort [dict keys $masters]] {
    say [format "  %-24s %6d" $name [dict get $masters $name]]
}
say ""

lassign [dict get $target share] lowest highest
set share [expr {100.0 * $spare_area / $cell_area}]
verdict share [expr {$share >= $lowest && $share <= $highest}] \
    [format "%.2f%% of standard-cell area, within %s%% to %s%%" $share $lowest $highest]

verdict groups [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups, at least 1"
if {[dict size $groups] == 0} {
    say "spares $level: $failures failed"
    close $report
    exit 1
}

# ----------------------------------------------------------------------------
# Group contents, clocks and ties
# ----------------------------------------------------------------------------

# A flop's CLK must reach a driven net other than a tie net. Every other
# signal input must sit on the group's own tie net, driven by its tie cell.
proc driven {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

set faults      {}
set incomplete  0
set unclocked   0
set flops       0
set untied      0
set boxes       [dict create]
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set missing {}
    foreach role $roles {
        if {![dict exists $members $role]} { lappend missing $role }
    }
    set unknown {}
    foreach role [dict keys $members] {
        if {$role ni $roles} { lappend unknown $role }
    }
    if {[llength $missing] || [llength $unknown]} {
        incr incomplete
        if {[llength $missing]} { lappend faults "$group lacks [join $missing {, }]" }
        if {[llength $unknown]} { lappend faults "$group holds unknown roles [join $unknown {, }]" }
    }

    set tie_net [$block findNet ${group}_low]
    set tie_faults {}
    if {$tie_net eq "NULL"} {
        lappend tie_faults "$group has no net ${group}_low"
    } else {
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
        }
        if {$drivers ne [list ${group}_tie]} {
            lappend tie_faults "${group}_low is driven by {$drivers}, not by ${group}_tie alone"
        }
    }

    set box {}
    foreach role [dict keys $members] {
        set inst [dict get $members $role]
        set clocked 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {$pin eq "CLK"} {
                if {$net eq "NULL"} {
                    lappend faults "[$inst getName]/CLK is unconnected"
                } elseif {[string match spare_g*_low [$net getName]] || [$net getSigType] in {POWER GROUND}} {
                    lappend faults "[$inst getName]/CLK is on [$net getName]"
                } elseif {![driven $net]} {
                    lappend faults "[$inst getName]/CLK is on [$net getName], which has no driver"
                } else {
                    set clocked 1
                }
            } elseif {$net eq "NULL"} {
                lappend tie_faults "[$inst getName]/$pin is unconnected"
            } elseif {$net ne $tie_net} {
                lappend tie_faults "[$inst getName]/$pin is on [$net getName]"
            }
        }
        if {[[$inst getMaster] isSequential] || [string match flop_* $role]} {
            incr flops
            if {!$clocked} {
                incr unclocked
                if {[$inst findITerm CLK] eq "NULL"} { lappend faults "[$inst getName] has no CLK pin" }
            }
        }

        if {![$inst isPlaced]} continue
        set bbox [$inst getBBox]
        if {[llength $box]} {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                          [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
        } else {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    if {[llength $tie_faults]} {
        incr untied
        lappend faults {*}$tie_faults
    }
    if {[llength $box]} {
        dict set boxes $group [lmap value $box {expr {double($value) / $dbu}}]
    }
}
foreach name $strays { lappend faults "$name belongs to no group" }
foreach name $unplaced { lappend faults "$name is not placed" }

set total [dict size $groups]
verdict complete [expr {$incomplete == 0 && [llength $strays] == 0}] \
    "[expr {$total - $incomplete}] of $total groups hold all [llength $roles] roles, and [llength $strays] spare cells lie outside any group"
verdict clock [expr {$unclocked == 0 && $flops > 0}] \
    "[expr {$flops - $unclocked}] of $flops spare flops have CLK on a driven net other than a tie net"
verdict tie [expr {$untied == 0}] \
    "[expr {$total - $untied}] of $total groups have every input other than CLK on the group's tie net"
verdict placed [expr {[llength $unplaced] == 0}] "[expr {$spares - [llength $unplaced]}] of $spares spare cells placed"
foreach fault $faults { say "  $fault" }

# ----------------------------------------------------------------------------
# Distance from the rows to the nearest group
# ----------------------------------------------------------------------------

# The rows are sampled along every row edge, at both ends of each run of
# rows and at most 0.5 um apart between them. Every point of a row lies
# within half a spacing along it and half a row across of a sample, so the
# true farthest point can be up to that much farther than the figure.
# At a level with partitions, the bands of rows between the die edge and
# the partitions hold only the PHY pins' buffers, whose nets run straight
# to partition pins and take no fix, so they are left out and counted.
set die [$block getDieArea]
set band 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_port* [$inst getName]]} continue
    set box [$inst getBBox]
    set gap [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin], [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
    if {$band == 0 || $gap < $band} { set band $gap }
}
set band_rows 0
set band_area 0.0

set step 0.5
set lines [dict create]
set row_height 0.0
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {$band > 0 && ([$bbox yMax] <= [$die yMin] + $band || [$bbox yMin] >= [$die yMax] - $band
                      || [$bbox xMax] <= [$die xMin] + $band || [$bbox xMin] >= [$die xMax] - $band)} {
        incr band_rows
        set band_area [expr {$band_area + double([$bbox dx]) * [$bbox dy] / $dbu / $dbu}]
        continue
    }
    set span [list [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox xMax]) / $dbu}]]
    dict lappend lines [$bbox yMin] $span
    dict lappend lines [$bbox yMax] $span
    set row_height [expr {max($row_height, double([$bbox dy]) / $dbu)}]
}
if {[dict size $lines] == 0 || [dict size $boxes] == 0} {
    verdict distance 0 "[dict size $lines] row edges and [dict size $boxes] placed groups, nothing to measure"
    say "spares $level: $failures failed"
    close $report
    exit 1
}

set farthest -1.0
set farthest_at {}
set samples 0
set pitch 0.0
set started [clock milliseconds]
dict for {y_dbu spans} $lines {
    set y [expr {double($y_dbu) / $dbu}]

    # Groups by their vertical distance from this edge, nearest first
    set order {}
    dict for {group box} $boxes {
        lassign $box x1 y1 x2 y2
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
        lappend order [list [expr {$dy * $dy}] $x1 $x2 $group]
    }
    set order [lsort -real -index 0 $order]

    # Overlapping and abutting rows merged into runs
    set runs {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $runs] && $x1 <= [lindex $runs end 1]} {
            lset runs end 1 [expr {max([lindex $runs end 1], $x2)}]
        } else {
            lappend runs $span
        }
    }

    set last [lindex $order 0]
    foreach run $runs {
        lassign $run start end
        set count [expr {max(1, int(ceil(($end - $start) / $step - 1e-9)))}]
        set spacing [expr {($end - $start) / $count}]
        set pitch [expr {max($pitch, $spacing)}]
        for {set index 0} {$index <= $count} {incr index} {
            set x [expr {$start + $index * $spacing}]

            # The last point's nearest group bounds the search
            lassign $last dy2 x1 x2
            set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
            set best [expr {$dx * $dx + $dy2}]
            set nearest $last
            foreach candidate $order {
                lassign $candidate dy2 x1 x2
                if {$dy2 >= $best} break
                set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
                set distance [expr {$dx * $dx + $dy2}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $candidate
                }
            }
            set last $nearest
            incr samples
            if {$best > $farthest} {
                set farthest $best
                set farthest_at [list $x $y [lindex $nearest 3]]
            }
        }
    }
}
set farthest [expr {sqrt($farthest)}]
set error_bound [expr {hypot($pitch / 2, $row_height / 2)}]
lassign $farthest_at x y group

say ""
say [format "Rows sampled at %d points along %d row edges, at most %.3f um apart along a row and %.3f um across,\nso the farthest point lies at most %.3f um beyond the sampled figure (%.1f s)." \
    $samples [dict size $lines] $pitch $row_height $error_bound [expr {([clock milliseconds] - $started) / 1000.0}]]
lassign [dict get $boxes $group] x1 y1 x2 y2
if {$band > 0} {
    say [format "NOTE %d rows (%.1f um2) within %.3f um of the die edge are left out of the distance: the PHY buffer bands beside the partitions, and the edge rows of the corner region" \
        $band_rows $band_area [expr {double($band) / $dbu}]]
}
verdict distance [expr {$farthest <= [dict get $target distance]}] \
    [format "%.2f um at (%.3f, %.3f) um from %s at (%.3f, %.3f) to (%.3f, %.3f) um, at most %s um" \
        $farthest $x $y $group $x1 $y1 $x2 $y2 [dict get $target distance]]

# The rows under the farthest point and the standard cells on them, to tell
# a narrow strip of rows from a wide gap between groups
set under {}
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {$x * $dbu < [$bbox xMin] || $x * $dbu > [$bbox xMax] || $y * $dbu < [$bbox yMin] || $y * $dbu > [$bbox yMax]} continue
    lappend under [list [$row getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
foreach row $under {
    lassign $row name x1 y1 x2 y2
    set count 0
    foreach inst [$block getInsts] {
        if {[excluded [$inst getMaster]]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMin] < $x2 && $x1 < [$bbox xMax] && [$bbox yMin] < $y2 && $y1 < [$bbox yMax]} { incr count }
    }
    say [format "NOTE farthest point on row %s, (%.3f, %.3f) to (%.3f, %.3f) um, %.3f um long, with %d standard cells" \
        $name [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
        [expr {double($x2 - $x1) / $dbu}] $count]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

say ""
say "spares $level: $failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
