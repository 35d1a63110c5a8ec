# ============================================================================
# far_flops.tcl : a buffer of their own for flops far from their leaf buffer
# ============================================================================

# The tree builder's last cluster of a clock can gather the sinks that no
# other cluster took, however far apart: route-12's ring leaf
# clkbuf_4_8__f_ring_clk drove three flops beside it and the ring reset
# synchroniser 118 um away, whose clock pin had 86.7 ps of slew at TT; in
# trial spares-2 clknet_leaf_9_phy_tx_clk of port_south drove 10 sinks from
# y 4.6 to 128 um (81.2 ps). Flops farther than far_reach from their leaf
# buffer get a buffer of their own beside them, one for each group within
# group_reach of the group's first flop.
#
# drive "leaf": the new buffer hangs on the leaf net, one level below the
# other flops. drive "level": it hangs on the net of the leaf buffer's own
# level, driven by whichever of the leaf buffer's parent and that parent's
# sibling buffers stands nearest the group, so that the far flops keep the
# depth of the rest of the tree.
#
# Returns the number of buffers made. The caller legalises.

proc far_flop_driver_net {leaf_inst x y} {
    set parent_net [[$leaf_inst findITerm A] getNet]
    set candidates [list $parent_net]
    set driver [$parent_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set above [[[$driver getInst] findITerm A] getNet]
        foreach iterm [$above getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [lsearch -exact $candidates $net] < 0} { lappend candidates $net }
        }
    }
    set best [lindex $candidates 0]
    set best_distance inf
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc buffer_far_flops {block buffer_master far_reach group_reach drive} {
    set dbu [$block getDbUnitsPerMicron]
    set far_master [[ord::get_db] findMaster $buffer_master]
    set far_buffers 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_reach} { lappend far $iterm }
        }
        while {[llength $far]} {
            lassign [[lindex $far 0] getAvgXY] found first_x first_y
            set group {}
            set rest {}
            foreach iterm $far {
                lassign [$iterm getAvgXY] found x y
                if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $group_reach} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$drive eq "level"} {
                set input_net [far_flop_driver_net $inst $x $y]
            } else {
                set input_net $net
            }
            set name clock_far_$far_buffers
            set buffer [odb::dbInst_create $block $far_master $name]
            set buffer_net [odb::dbNet_create $block ${name}_n]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $input_net
            [$buffer findITerm Y] connect $buffer_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $buffer_net
            }
            $buffer setLocation [expr {$x - [$far_master getWidth] / 2}] \
                [expr {$y - [$far_master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            puts [format "far flops: %s gets %d flops at (%.1f, %.1f) from %s" $name \
                [llength $group] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$input_net getName]]
            incr far_buffers
        }
    }
    return $far_buffers
}
