# ============================================================================
# metal_eco_route.tcl : route of a metal-only change with other nets held
# ============================================================================

if {$::env(STAGE_LEVEL) eq "saponite"} {
    source $::env(FLOW_DIR)/top/setup.tcl
} else {
    source $::env(FLOW_DIR)/common/setup.tcl
}

set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file delete {*}[glob -nocomplain $reports/6_eco_drc.rpt*]

# ----------------------------------------------------------------------------
# Design from the change's DEF
# ----------------------------------------------------------------------------

# A database read from DEF, because a held route on the flow's database
# stopped on DRT-0300 and left the changed nets open (trial eco-2)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(STAGE_LEVEL) eq "saponite"} {
    file mkdir $stage_dir/lef
    foreach lef $::env(SAPONITE_MACRO_LEFS) {
        set file [open $lef]
        regexp -line {^MACRO\s+(\S+)} [read $file] -> macro
        close $file
        file copy -force $lef $stage_dir/lef/$macro.lef
        read_lef $stage_dir/lef/$macro.lef
    }
}
read_def $stage_dir/6_eco_changed.def
set block [ord::get_db_block]

# The flow's layer and via resistances, which the flow's databases carry in
# their technology and the LEF does not. Without them the stage's own
# extraction of the database that it writes read half the resistance on
# untouched nets (120,194 resistor segments for port_west against the
# release's 174,294; the same extraction of the released DEF gave 174,294
# with them), and timing after it read up to 11 ps better in setup than
# the release (design review G3)
set_flow_parasitics

# The protection of the flow, which DEF does not carry
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] && ![string match *.u_bit.u_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
    }
}

if {$::env(STAGE_LEVEL) eq "saponite"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
}

set file [open $stage_dir/6_eco_changed.txt]
set changed [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# The detailed router lays every net again along its guides, even where
# only a few nets lost their wires (its track assignment took all 142,530
# wires of port_west in a trial). So every other net is held: it is made
# special for the route, with its wire's shapes as special wires, which the
# router keeps as they are, and its own wire is put back after the route.
# A wire's items: {via VIA X Y} or {rect LAYER X1 Y1 X2 Y2}, in database units
proc wire_items {net} {
    set items {}
    if {[$net getWire] eq "NULL"} { return $items }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set walk [odb::dbWirePathItr]
    $walk begin [$net getWire]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend items [list via $via [$point getX] [$point getY]]
            } else {
                lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $items
}

proc hold_nets {free} {
    set block [ord::get_db_block]
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free [$net getName]] || [$net getWire] eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item [wire_items $net] {
            odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
            incr shapes
        }
        # The guides go too: the router reads them for every net and stops
        # on a special net's (DRT-0218)
        $net clearGuides
        $net setSpecial

        # The router drops the regular wire of a special net, so the wire
        # waits detached from its net until the route is done
        set wire [$net getWire]
        $wire detach
        lappend held [list $net $swire $wire]
    }
    puts "nets held: [llength $held], with $shapes shapes"
    return $held
}

# The detailed route with held nets. After its route the router stops while
# it writes the pins' access points (DRT-0300), because the held nets' pins
# have none; the wires are written by then. The markers are read from its
# log, since its own count is lost with the error.
proc route_held {report} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $report \
            -drc_report_iter_step 8 \
            -droute_end_iter      24 \
            -verbose              1
    } message]
    set log [utl::teeStringEnd]
    if {$failed && ![string match *DRT-0300* $message]} { error $message }
    if {$failed} { puts "the router stopped on the held nets' access points after its route: $message" }
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
    if {[llength $counts] == 0} { error "the detailed route reported no count of violations" }
    set ::eco_route_markers [lindex $counts end]
    return 1
}

proc eco_markers {report} {
    return $::eco_route_markers
}

# Held nets become regular again, with their own wires
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net swire wire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# Every net's guides as the change's session wrote them; holding a net
# clears its own again
proc read_all_guides {} {
    read_guides $::env(STAGE_DIR)/6_eco.guide
}

# Shapes of a net's wire on routing layers, vias split into their layers
proc wire_shapes {net} {
    set shapes {}
    foreach item [wire_items $net] {
        if {[lindex $item 0] eq "rect"} {
            lassign $item - layer x1 y1 x2 y2
            lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2]
            continue
        }
        lassign $item - via x y
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $shapes
}

# Guides that follow a net's own wire, gcell by gcell. The change session's
# guides of a net that it did not route stop the router when that net is
# routed here (DRT-0218, trial eco-6).
proc wire_guides {net} {
    set grid [[ord::get_db_block] getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set origin_x [lindex $grid_x 0]
    set origin_y [lindex $grid_y 0]
    set guides [dict create]
    foreach shape [wire_shapes $net] {
        lassign $shape layer x1 y1 x2 y2
        set gx1 [expr {$origin_x + (($x1 - $origin_x) / $step_x) * $step_x}]
        set gy1 [expr {$origin_y + (($y1 - $origin_y) / $step_y) * $step_y}]
        set gx2 [expr {$origin_x + (($x2 - $origin_x - 1) / $step_x + 1) * $step_x}]
        set gy2 [expr {$origin_y + (($y2 - $origin_y - 1) / $step_y + 1) * $step_y}]
        dict set guides "$gx1 $gy1 $gx2 $gy2 $layer" 1
    }
    # The pins' layer under each via from M1
    foreach via [wire_vias $net] {
        lassign $via cut x y
        if {$cut ne "V1"} continue
        set gx [expr {$origin_x + (($x - $origin_x) / $step_x) * $step_x}]
        set gy [expr {$origin_y + (($y - $origin_y) / $step_y) * $step_y}]
        dict set guides "$gx $gy [expr {$gx + $step_x}] [expr {$gy + $step_y}] M1" 1
    }
    return [dict keys $guides]
}

# Cut layer and place of each via of a net's wire
proc wire_vias {net} {
    set vias {}
    foreach item [wire_items $net] {
        if {[lindex $item 0] ne "via"} continue
        lassign $item - via x y
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                lappend vias [list [[$box getTechLayer] getName] $x $y]
            }
        }
    }
    return $vias
}

# The change session's guides, with those of the given nets replaced by
# guides along their wires
proc write_guides_along {nets file} {
    set replaced [dict create]
    foreach net $nets { dict set replaced [$net getName] [wire_guides $net] }
    set in [open $::env(STAGE_DIR)/6_eco.guide]
    set out [open $file w]
    set skip 0
    while {[gets $in line] >= 0} {
        if {$skip} {
            if {$line eq ")"} { set skip 0 }
            continue
        }
        if {[dict exists $replaced $line]} {
            gets $in open_line
            set skip 1
            continue
        }
        puts $out $line
    }
    close $in
    dict for {name guides} $replaced {
        puts $out $name
        puts $out "("
        foreach guide $guides { puts $out $guide }
        puts $out ")"
    }
    close $out
}

# Nets that a sign-off marker named beside a changed net, listed in the
# change's .free file, are routed again with the changed nets, along guides
# that follow their own wires. The router does not judge the corner rules
# against held wires: in trial eco-5 it reported a clean route, and
# sign-off's routing check found two Corner_Spacing markers between changed
# nets and held neighbours. The gaps alone do not tell such a pair, since
# the released port_west holds the same gaps (0.018 by 0.020 um on M3) 240
# times, clean. Only one detailed route runs in a session: a second one
# stopped on DRT-0218 for every net that the first had held (trials
# corner-4 and corner-5).
set rerouted [dict create]
foreach name $changed { dict set rerouted $name [$block findNet $name] }
set again {}
if {$::env(ECO_FREE) ne ""} {
    set file [open $::env(ECO_FREE)]
    foreach name [split [string trim [read $file]] \n] {
        if {[string match #* $name] || $name eq ""} continue
        # Sign-off's markers name nets without the database's escapes
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "$::env(ECO_FREE) names $name, which is no net" }
        dict set rerouted $name $net
        lappend again $net
    }
    close $file
}
if {[llength $again]} {
    write_guides_along $again $stage_dir/6_eco_again.guide
    foreach net $again {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    read_guides $stage_dir/6_eco_again.guide
} else {
    read_all_guides
}
# Keep-outs that the change's .keepout file places where sign-off's routing
# check found a marker between a routed net and a held neighbour. Listing
# the neighbours in .free as well did not converge at the top: each round
# left new markers between the nets routed again and their own held
# neighbours (record 2.39). A keep-out is a routing obstruction for this
# route alone, on the marker's layer, so that the routed net's wire leaves
# the held wire's corner; the held wire itself does not move. A line reads
# LAYER X1 Y1 X2 Y2 in microns; any other line that is no comment stops
# the stage.
proc read_keepouts {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set keepouts {}
    set file [open $path]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]
            || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]
            || ![string is double -strict [lindex $line 4]]} {
            close $file
            error "$path line $number: not LAYER X1 Y1 X2 Y2: $line"
        }
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            close $file
            error "$path line $number: $name is no routing layer"
        }
        if {$x2 <= $x1 || $y2 <= $y1} {
            close $file
            error "$path line $number: the box is empty"
        }
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
        puts "keep-out on $name at $x1 $y1 $x2 $y2 um"
    }
    close $file
    return $keepouts
}

set obstructions [llength [$block getObstructions]]
set keepouts {}
if {$::env(ECO_KEEPOUT) ne ""} { set keepouts [read_keepouts $::env(ECO_KEEPOUT)] }
set held [hold_nets $rerouted]
set routes [route_held $reports/6_eco_drc.rpt]
release_nets $held
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
# None of them may reach the database that the stage writes
if {[llength [$block getObstructions]] != $obstructions} {
    error "[llength [$block getObstructions]] obstructions after the route, $obstructions before the keep-outs"
}
set history [list [format "route of the %d changed nets and %d listed nets, %d nets held, %d keep-outs: %d markers" \
    [llength $changed] [llength $again] [llength $held] [llength $keepouts] [eco_markers $reports/6_eco_drc.rpt]]]

# Markers that stay are cleared by routing again, in a new session, only
# the signal nets in their windows: the nets that a marker names, and those
# with a pin on a cell that comes within a micron of it. The stage lists
# them and stops; the change's .free file takes them. The clock tree and
# every other wire stay, because a full reroute moved hold paths by more
# than 16 ps (record 2.31), which a metal-only change cannot repair.
proc marker_window_nets {report margin_um} {
    set block [ord::get_db_block]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set file [open $report]
    set text [read $file]
    close $file
    set nets [dict create]
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDbUnitsPerMicron])}}]
        lassign $box bx1 by1 bx2 by2
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMax] < $bx1 - $margin || [$cell xMin] > $bx2 + $margin
                || [$cell yMax] < $by1 - $margin || [$cell yMin] > $by2 + $margin} continue
            if {[[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
            }
        }
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $name $net }
    }
    return [dict values $nets]
}

if {[eco_markers $reports/6_eco_drc.rpt] > 0} {
    set file [open $reports/6_eco_window_nets.txt w]
    foreach net [marker_window_nets $reports/6_eco_drc.rpt 1.0] { puts $file [$net getName] }
    close $file
    error "[eco_markers $reports/6_eco_drc.rpt] markers left; the nets of their windows are in $reports/6_eco_window_nets.txt"
}

# The router writes no marker file for a clean route
close [open $reports/6_eco_drc.rpt w]

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Record and final database
# ----------------------------------------------------------------------------

set file [open $reports/6_metal_eco.txt a]
puts $file ""
puts $file [format "nets_rerouted   %8d" [dict size $rerouted]]
puts $file [format "detailed routes %8d" $routes]
foreach line $history { puts $file $line }
close $file

write_final_database $stage_dir
