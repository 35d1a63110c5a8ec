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

# The global router follows the change from its start, so that it knows
# the nets that the change creates
if {$::env(STAGE_LEVEL) eq "saponite"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
}
global_route -start_incremental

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
# Guides of the changed nets
# ----------------------------------------------------------------------------

foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# The detailed route runs in a session of its own from this DEF, with every
# net's guides (flow/common/metal_eco_route.tcl)
write_def $stage_dir/6_eco_changed.def
write_guides $stage_dir/6_eco.guide

set file [open $stage_dir/6_eco_changed.txt w]
puts $file [join $changed \n]
close $file

# ----------------------------------------------------------------------------
# Record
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
puts $file ""
puts $file "nets with changed pins"
foreach name [lsort $changed] { puts $file "  $name" }
close $file
