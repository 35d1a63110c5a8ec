# ============================================================================
# spares.tcl : spare-cell groups on a regular grid
# ============================================================================

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Each row of a group is filled in this order up to the width between two
# supply strap pairs, so the flops lead the rows in both levels.
set ::spare_cells {
    flop_0   SDFHx1_ASAP7_75t_L
    nand2_0  NAND2x1_ASAP7_75t_R
    inv_0    INVx1_ASAP7_75t_R
    flop_1   SDFHx1_ASAP7_75t_L
    nor2_0   NOR2x1_ASAP7_75t_R
    inv_1    INVx1_ASAP7_75t_R
    aoi22    AOI22x1_ASAP7_75t_R
    oai22    OAI22x1_ASAP7_75t_R
    xor2     XOR2x2_ASAP7_75t_R
    tie      TIELOx1_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_R
    nor2_1   NOR2x1_ASAP7_75t_R
    buffer   BUFx4f_ASAP7_75t_R
    hold     HB4xp67_ASAP7_75t_R
}

# Pin access beside the M2 to M5 via stacks of the supply straps is what
# record 2.30's markers lacked, so every group keeps this far from an M5
# strap. The halo keeps other cells, and so their pins, off its edges.
set ::spare_strap_clearance 0.20
set ::spare_halo_x          0.216
set ::spare_halo_y          0.27
set ::spare_bin             10.0

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Obstacles in square bins: fixed cells, placement blockages, and the M5
# supply straps widened by the clearance
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set clearance [spare_dbu $::spare_strap_clearance]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell]
    }

    # At a level with partitions, the bands of rows between the die edge and
    # the partitions hold the PHY pins' buffers only. A spare flop there gave
    # the clock tree long wires over the partitions, whose repair buffers
    # found no row within reach (DPL-0036), and no fix needs a gate there.
    set die [$block getDieArea]
    set band 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_port* [$inst getName]]} continue
        set box [$inst getBBox]
        set gap [expr {min([$box xMin] - [$die xMin], [$box yMin] - [$die yMin], \
                           [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
        if {$band == 0 || $gap < $band} { set band $gap }
    }
    if {$band > 0} {
        lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x1 y1 x2 y2
        lappend boxes [list $x1 $y1 $x2 [expr {$y1 + $band}] cell]
        lappend boxes [list $x1 [expr {$y2 - $band}] $x2 $y2 cell]
        lappend boxes [list $x1 $y1 [expr {$x1 + $band}] $y2 cell]
        lappend boxes [list [expr {$x2 - $band}] $y1 $x2 $y2 cell]
    }
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                lappend boxes [list [expr {[$wire xMin] - $clearance}] [$wire yMin] \
                                   [expr {[$wire xMax] + $clearance}] [$wire yMax] strap]
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set bin [spare_dbu $::spare_bin]
    set bins [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                dict lappend bins "$i,$j" $box
            }
        }
    }
    return [list $bins $straps]
}

# True if box meets no obstacle of the given kinds
proc spare_box_free {bins box kinds} {
    lassign $box x1 y1 x2 y2
    set bin [spare_dbu $::spare_bin]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            if {![dict exists $bins "$i,$j"]} continue
            foreach other [dict get $bins "$i,$j"] {
                lassign $other ox1 oy1 ox2 oy2 kind
                if {$kind ni $kinds} continue
                if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { return 0 }
            }
        }
    }
    return 1
}

# Rows by their y origin: {x1 x2 orient site_width} for each row there
proc spare_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $rows
}

# The row at y that holds x1 to x2, or an empty list
proc spare_row_at {rows y x1 x2} {
    if {![dict exists $rows $y]} { return {} }
    foreach row [dict get $rows $y] {
        lassign $row rx1 rx2
        if {$rx1 <= $x1 && $x2 <= $rx2} { return $row }
    }
    return {}
}

# Units packed into rows of at most capacity. A unit is a list of
# {key master} that stays in one row. Returns a list of rows, each a list of
# {key master width}, or an empty list if a unit is wider than capacity.
proc spare_pack {units capacity} {
    set packed {}
    set row {}
    set used 0
    foreach unit $units {
        set cells {}
        set unit_width 0
        foreach cell $unit {
            lassign $cell key master
            lappend cells [list $key $master [$master getWidth]]
            incr unit_width [$master getWidth]
        }
        if {$unit_width > $capacity} { return {} }
        if {$used + $unit_width > $capacity} {
            lappend packed $row
            set row {}
            set used 0
        }
        lappend row {*}$cells
        incr used $unit_width
    }
    lappend packed $row
    return $packed
}

# The free place nearest px py within reach_x and reach_y (dbu) between two
# strap pairs, on rows, clear of obstacles, for units: {box packed origins},
# or an empty list
proc spare_find_place {context px py reach_x reach_y units} {
    lassign $context bins straps strap_edges rows row_height site_width
    set core [[ord::get_db_block] getCoreArea]
    set clearance [spare_dbu $::spare_strap_clearance]
    set candidates {}
    foreach edge $strap_edges {
        set left [expr {$edge + $clearance - [$core xMin]}]
        set left [expr {[$core xMin] + (($left + $site_width - 1) / $site_width) * $site_width}]
        if {abs($left - $px) > $reach_x} continue
        set right ""
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sx1 > $left && $sy1 <= $py && $py <= $sy2 && ($right eq "" || $sx1 < $right)} {
                set right $sx1
            }
        }
        if {$right eq ""} continue
        set packed [spare_pack $units [expr {$right - $clearance - $left}]]
        if {[llength $packed] == 0} continue
        set height [expr {[llength $packed] * $row_height}]
        set first [expr {max(0, ($py - $reach_y - [$core yMin]) / $row_height)}]
        for {set y [expr {[$core yMin] + $first * $row_height}]} {$y <= $py + $reach_y} {incr y $row_height} {
            if {$y + $height > [$core yMax]} continue
            set distance [expr {hypot($left - $px, $y + $height / 2 - $py)}]
            lappend candidates [list $distance $left $y $packed]
        }
    }

    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance left y packed
        set width 0
        foreach row $packed {
            set width [expr {max($width, [tcl::mathop::+ {*}[lmap cell $row {lindex $cell 2}]])}]
        }
        set box [list $left $y [expr {$left + $width}] [expr {$y + [llength $packed] * $row_height}]]
        set placed 1
        set origins {}
        set row_y $y
        foreach row $packed {
            set row_width [tcl::mathop::+ {*}[lmap cell $row {lindex $cell 2}]]
            set site_row [spare_row_at $rows $row_y $left [expr {$left + $row_width}]]
            if {[llength $site_row] == 0} { set placed 0; break }
            lassign $site_row rx1 rx2 orient site_width
            if {($left - $rx1) % $site_width != 0} { set placed 0; break }
            lappend origins [list $row_y $orient]
            incr row_y $row_height
        }
        if {!$placed || ![spare_box_free $bins $box {cell strap}]} continue
        # The halo may lie over the straps' clearance, but a fixed cell
        # under it would leave its row
        lassign $box x1 y1 x2 y2
        set hx [spare_dbu $::spare_halo_x]
        set hy [spare_dbu $::spare_halo_y]
        set halo [list [expr {$x1 - $hx}] [expr {$y1 - $hy}] [expr {$x2 + $hx}] [expr {$y2 + $hy}]]
        if {[spare_box_free $bins $halo {cell}]} { return [list $box $packed $origins] }
    }
    return {}
}

proc spare_context {} {
    set block [ord::get_db_block]
    lassign [spare_obstacles] bins straps
    set strap_edges [lsort -integer -unique [lmap strap $straps {lindex $strap 2}]]
    set site [[lindex [$block getRows] 0] getSite]
    return [list $bins $straps $strap_edges [spare_rows] [$site getHeight] [$site getWidth]]
}

# Places packed cells at box and origins: keys map to instances
proc spare_put {instances place} {
    lassign $place box packed origins
    foreach row $packed origin $origins {
        lassign $origin row_y orient
        set x [lindex $box 0]
        foreach cell $row {
            lassign $cell key master width
            set inst [dict get $instances $key]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            incr x $width
        }
    }
}

# Blockages over the sites of box that the group leaves free, at the ends
# of its shorter rows, so that no other cell stands inside the group
proc spare_close_rows {place} {
    lassign $place box packed origins
    lassign $box x1 y1 x2 y2
    foreach row $packed origin $origins {
        set row_y [lindex $origin 0]
        set end [expr {$x1 + [tcl::mathop::+ {*}[lmap cell $row {lindex $cell 2}]]}]
        if {$end < $x2} {
            set top [expr {$row_y + [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
            odb::dbBlockage_create [ord::get_db_block] $end $row_y $x2 $top
        }
    }
}

# A ring of blockages round box
proc spare_halo {box} {
    lassign $box x1 y1 x2 y2
    set hx [spare_dbu $::spare_halo_x]
    set hy [spare_dbu $::spare_halo_y]
    foreach strip [list \
        [list [expr {$x1 - $hx}] [expr {$y1 - $hy}] [expr {$x2 + $hx}] $y1] \
        [list [expr {$x1 - $hx}] $y2 [expr {$x2 + $hx}] [expr {$y2 + $hy}]] \
        [list [expr {$x1 - $hx}] $y1 $x1 $y2] \
        [list $x2 $y1 [expr {$x2 + $hx}] $y2]] {
        odb::dbBlockage_create [ord::get_db_block] {*}$strip
    }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Clock ports of the flops near a point, most common first: those within
# 15 um, or the nearest 20 if fewer. flops is a list of {x y clock}.
proc spare_nearest_clocks {flops x y} {
    set reach [spare_dbu 15]
    set near {}
    foreach flop $flops {
        lassign $flop fx fy clock
        lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $clock]
    }
    set counts [dict create]
    set taken 0
    foreach entry [lsort -real -index 0 $near] {
        lassign $entry distance clock
        if {$distance > $reach && $taken >= 20} break
        dict incr counts $clock
        incr taken
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {clock count} $counts {list $clock $count}]]]
    return [lmap pair $ranked {lindex $pair 0}]
}

# Groups at the points of a grid of pitch_x by pitch_y um centred on the
# core. Each point takes the nearest free place within a pitch, so that
# narrow spines between partitions get groups too, and a point that finds
# none or whose place falls within half a pitch of a group is dropped. The
# flops take their clocks in turn from clocks, a list of clock ports, or,
# with clocks "nearest", the two commonest clocks of the flops around the
# group, which clock_of (a procedure from a flop's CLK pin to its clock
# port) names. They hang on the clock nets before the tree is built, so a
# spare flop lies among its domain's sinks.
proc place_spare_groups {pitch_x pitch_y clocks report {clock_of ""}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set context [spare_context]

    set flops {}
    if {$clocks eq "nearest"} {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isSequential] || [string match ICG* [$master getName]]} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend flops [list $x $y [$clock_of $clock_pin]]
        }
        if {[llength $flops] == 0} { error "no flops to take the spare flops' clocks from" }
    }

    set units {}
    foreach {role name} $::spare_cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
        lappend units [list [list $role $master]]
    }

    set step_x [spare_dbu $pitch_x]
    set step_y [spare_dbu $pitch_y]
    set count_x [expr {max(1, int(ceil([$core dx] / double($step_x) - 0.01)))}]
    set count_y [expr {max(1, int(ceil([$core dy] / double($step_y) - 0.01)))}]
    set start_x [expr {[$core xMin] + ([$core dx] - ($count_x - 1) * $step_x) / 2}]
    set start_y [expr {[$core yMin] + ([$core dy] - ($count_y - 1) * $step_y) / 2}]

    set places {}
    set dropped 0
    for {set j 0} {$j < $count_y} {incr j} {
        for {set i 0} {$i < $count_x} {incr i} {
            set px [expr {$start_x + $i * $step_x}]
            set py [expr {$start_y + $j * $step_y}]
            set place [spare_find_place $context $px $py $step_x $step_y $units]
            if {[llength $place] == 0} { incr dropped; continue }
            lassign [lindex $place 0] x1 y1 x2 y2
            set near 0
            foreach other $places {
                lassign [lindex $other 0] ox1 oy1 ox2 oy2
                if {abs($ox1 + $ox2 - $x1 - $x2) < $step_x && abs($oy1 + $oy2 - $y1 - $y2) < $step_y} { set near 1 }
            }
            if {$near} { incr dropped; continue }
            lappend places $place
        }
    }

    set file [open $report w]
    puts $file [format "%-10s  %9s  %9s  %6s  %6s  %s" group "x (um)" "y (um)" "w" "h" "flop clocks"]
    set flop_index 0
    set index 0
    foreach place $places {
        set prefix [format "spare_g%03d" $index]
        set low [odb::dbNet_create $block ${prefix}_low]
        set instances [dict create]
        set flop_clocks {}
        if {$clocks eq "nearest"} {
            lassign [lindex $place 0] x1 y1 x2 y2
            set group_clocks [spare_nearest_clocks $flops [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
            set group_clocks [lrange [concat $group_clocks $group_clocks] 0 1]
        } else {
            set group_clocks {}
            foreach flop {0 1} {
                lappend group_clocks [lindex $clocks [expr {$flop_index % [llength $clocks]}]]
                incr flop_index
            }
        }
        foreach {role name} $::spare_cells {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_$role]
            dict set instances $role $inst
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    set clock [lindex $group_clocks [llength $flop_clocks]]
                    set port [$block findBTerm $clock]
                    if {$port eq "NULL"} { error "no clock port $clock" }
                    $iterm connect [$port getNet]
                    lappend flop_clocks $clock
                } elseif {$pin eq "L" || [$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        spare_put $instances $place
        spare_close_rows $place
        spare_halo [lindex $place 0]

        lassign [lindex $place 0] x1 y1 x2 y2
        puts $file [format "%-10s  %9.3f  %9.3f  %6.3f  %6.3f  %s" $prefix [spare_um $x1] [spare_um $y1] \
            [spare_um [expr {$x2 - $x1}]] [spare_um [expr {$y2 - $y1}]] $flop_clocks]
        incr index
    }
    puts $file ""
    puts $file "groups $index, grid points dropped $dropped, pitch $pitch_x x $pitch_y um"
    close $file

    # Supplies first, because global_connect skips a dont_touch cell. Flops
    # stay free until the tree is built, because the tree builder stops on a
    # dont_touch sink.
    global_connect
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_g* [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts "spare groups: $index placed, $dropped grid points dropped"
    if {$index == 0} { error "no spare group could be placed" }
    return $index
}

# ----------------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------------

# Each bit's two tie cells side by side, all bits in one block near the
# loads of the bits, fixed and protected with their nets
proc place_revision_ties {pattern report} {
    set block [ord::get_db_block]
    set bits [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^(${pattern})\\.u_(high|low)\$" [$inst getName] -> bit side]} {
            dict set bits $bit $side $inst
        }
    }
    if {[dict size $bits] == 0} { error "no revision tie cells match $pattern" }

    set units {}
    set instances [dict create]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach bit [lsort -dictionary [dict keys $bits]] {
        set unit {}
        foreach side {high low} {
            if {![dict exists $bits $bit $side]} { error "$bit has no $side tie cell" }
            set inst [dict get $bits $bit $side]
            dict set instances "$bit $side" $inst
            lappend unit [list "$bit $side" [$inst getMaster]]
            $inst setDoNotTouch 1
            set net [[$inst findITerm [expr {$side eq "high" ? "H" : "L"}]] getNet]
            if {$net eq "NULL"} continue
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        lappend units $unit
    }
    if {$loads == 0} { error "revision bits drive no load" }

    set context [spare_context]
    set px [expr {$sum_x / $loads}]
    set py [expr {$sum_y / $loads}]
    set place {}
    foreach reach {5 10 20 40} {
        set place [spare_find_place $context $px $py [spare_dbu $reach] [spare_dbu $reach] $units]
        if {[llength $place] > 0} break
    }
    if {[llength $place] == 0} { error "no place for the revision tie cells near their loads" }
    spare_put $instances $place
    spare_halo [lindex $place 0]

    lassign [lindex $place 0] x1 y1 x2 y2
    set file [open $report w]
    puts $file [format "revision tie cells: %d bits at (%.3f, %.3f) to (%.3f, %.3f) um, loads centred at (%.3f, %.3f) um" \
        [dict size $bits] [spare_um $x1] [spare_um $y1] [spare_um $x2] [spare_um $y2] [spare_um $px] [spare_um $py]]
    close $file
}

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------

# Once the tree is built, the flops are protected like the rest of the group
proc protect_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spare flops protected: $count"
}

# Less M2 and M3 for other nets over each group, so that a later change
# finds tracks to its pins
proc reserve_spare_tracks {} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x1 y1 x2 y2
            dict set boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {group box} $boxes {
        set region [lmap value $box {spare_um $value}]
        foreach layer {M2 M3} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
        }
    }
    puts "spare groups with reserved tracks: [dict size $boxes]"
}
