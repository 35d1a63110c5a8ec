# ============================================================================
# metal_eco.tcl : metal-only change on a released routed level
# ============================================================================

if {$::env(STAGE_LEVEL) eq "saponite"} {
    source $::env(FLOW_DIR)/top/setup.tcl
} else {
    source $::env(FLOW_DIR)/common/setup.tcl
}
source $::env(FLOW_DIR)/common/droute.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
file delete {*}[glob -nocomplain $reports/6_eco_drc.rpt*]

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Pins of every signal and clock net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list [lmap iterm [$net getITerms] {$iterm getName /}]
        lappend list {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set cells_before [cell_places]
set pins_before  [net_pins]

# ----------------------------------------------------------------------------
# Procedures for the change
# ----------------------------------------------------------------------------

# The net on INSTANCE/PIN
proc eco_net_of {pin} {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $pin" }
    return [$iterm getNet]
}

# Moves INSTANCE/PIN onto net, or off every net if net is NULL. Spare and
# revision cells and their nets are dont_touch, which odb enforces, so the
# flag is lifted for the move and set again.
proc eco_wire {pin net} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $pin" }
    set old [$iterm getNet]
    set flags {}
    foreach object [list $inst $old $net] {
        if {$object eq "NULL"} continue
        lappend flags $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    foreach {object flag} $flags { $object setDoNotTouch $flag }
    puts "eco: $pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [expr {$net eq "NULL" ? "none" : [$net getName]}]"
}

# A new net for the change
proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists" }
    return [odb::dbNet_create $block $name]
}

# The spare flop on clock nearest x y (um), as its instance name. Changes
# name their spare cells this way, because the groups' numbers follow the
# grid and the placement of each build.
proc eco_spare_flop {x y clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_g*_flop_* [$inst getName]]} continue
        if {[clock_port [$inst findITerm CLK]] ne $clock} continue
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$inst getName]] }
    }
    if {$best eq ""} { error "no spare flop on $clock" }
    puts [format "spare flop %s on %s, %.1f um from (%.1f, %.1f)" [lindex $best 1] $clock [lindex $best 0] $x $y]
    return [lindex $best 1]
}

# Sets bit of the REVISION field (metal or base) to value by moving its
# loads between the bit's two tie cells. Every metal-only change of the die
# raises the metal revision at the top.
proc eco_revision_bit {field bit value} {
    set prefix "u_core_registers.g_${field}\\\[$bit\\\].u_bit"
    set block [ord::get_db_block]
    set ties [dict create]
    foreach {side pin} {high H low L} {
        set inst [$block findInst "$prefix.u_$side"]
        if {$inst eq "NULL"} { error "no revision tie cell $prefix.u_$side" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [eco_new_net "eco_revision_${field}_${bit}_$side"]
            eco_wire "$prefix.u_$side/$pin" $net
        }
        dict set ties $side $net
    }
    set from [dict get $ties [expr {$value ? "low" : "high"}]]
    set to   [dict get $ties [expr {$value ? "high" : "low"}]]
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        eco_wire [$iterm getName /] $to
        incr moved
    }
    if {$moved == 0} { error "REVISION $field bit $bit is already $value" }
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

puts "metal-only change: $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# Only wiring may differ from the start
set cells_after [cell_places]
set differences {}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend differences "removed $name"
    } elseif {[dict get $cells_after $name] ne $place} {
        lappend differences "changed $name: $place -> [dict get $cells_after $name]"
    }
}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} { lappend differences "added $name" }
}
if {[llength $differences] > 0} {
    error "the change touched cells, which a metal-only change may not:\n[join [lrange $differences 0 19] \n]"
}

set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend changed $name }
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} { error "net $name was removed" }
}
if {[llength $changed] == 0} { error "the change moved no pin" }
puts "nets with changed pins: [llength $changed] $changed"

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

if {$::env(STAGE_LEVEL) eq "saponite"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# The detailed router lays every net again along its guides, even where
# only a few nets lost their wires (its track assignment took all 142,530
# wires of port_west in a trial). So every other net is held: it is made
# special for the route, with its wire's shapes as special wires, which the
# router keeps as they are, and its own wire is left untouched.
proc hold_nets {free} {
    set block [ord::get_db_block]
    set held {}
    set shapes 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $free [$net getName]] || [$net getWire] eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set walk [odb::dbWirePathItr]
        $walk begin [$net getWire]
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        # The guides go too: the router reads them for every net and stops
        # on a special net's (DRT-0218)
        $net clearGuides
        $net setSpecial
        lappend held [list $net $swire]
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
        lassign $entry net swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
    }
}

# Nets lose their wires and get new guides
proc reroute_globally {nets report} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $report
}

set rerouted [dict create]
foreach name $changed { dict set rerouted $name [$block findNet $name] }
reroute_globally [dict values $rerouted] $reports/6_eco_congestion.rpt

set held [hold_nets $rerouted]
set routes [route_held $reports/6_eco_drc.rpt]
release_nets $held
set history [list [format "route of the %d changed nets, %d nets held: %d markers" \
    [llength $changed] [llength $held] [eco_markers $reports/6_eco_drc.rpt]]]

# Markers that stay are cleared by routing again only the signal nets in
# their windows: the nets that a marker names, and those with a pin on a
# cell that comes within a micron of it. The clock tree and every other
# wire stay, because a full reroute moved hold paths by more than 16 ps
# (record 2.31), which a metal-only change cannot repair.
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

for {set attempt 1} {[eco_markers $reports/6_eco_drc.rpt] > 0 && $attempt <= 3} {incr attempt} {
    set nets [marker_window_nets $reports/6_eco_drc.rpt 1.0]
    if {[llength $nets] == 0} { error "[eco_markers $reports/6_eco_drc.rpt] markers name no signal net" }
    set window [dict create]
    foreach net $nets {
        dict set rerouted [$net getName] $net
        dict set window [$net getName] $net
    }
    reroute_globally [dict values $window] $reports/6_eco_congestion.rpt
    file delete {*}[glob -nocomplain $reports/6_eco_drc.rpt*]
    set held [hold_nets $window]
    incr routes [route_held $reports/6_eco_drc.rpt]
    release_nets $held
    lappend history [format "route again of %d nets in marker windows: %d markers" [llength $nets] [eco_markers $reports/6_eco_drc.rpt]]
}
if {[eco_markers $reports/6_eco_drc.rpt] > 0} {
    error "[eco_markers $reports/6_eco_drc.rpt] markers left after routing the marker windows again"
}

# The router writes no marker file for a clean route
close [open $reports/6_eco_drc.rpt w]

set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
if {$antenna_nets > 0} { error "$antenna_nets nets break the antenna rules" }

# ----------------------------------------------------------------------------
# Record and final database
# ----------------------------------------------------------------------------

set file [open $reports/6_metal_eco.txt w]
puts $file "$::env(STAGE_LEVEL) metal-only change $::env(ECO_CHANGE) (flow/common/metal_eco.tcl)"
puts $file ""
puts $file "start                 $::env(ECO_START)"
puts $file "cells_added           0"
puts $file "cells_removed         0"
puts $file "cells_moved           0"
puts $file "cells_resized         0"
puts $file [format "nets_changed    %8d" [llength $changed]]
puts $file [format "nets_rerouted   %8d" [dict size $rerouted]]
puts $file [format "detailed routes %8d" $routes]
foreach line $history { puts $file $line }
puts $file ""
puts $file "nets with changed pins"
foreach name [lsort $changed] { puts $file "  $name" }
close $file

write_final_database $stage_dir
