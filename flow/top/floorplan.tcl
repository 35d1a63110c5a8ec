# ============================================================================
# floorplan.tcl : L outline, partitions, SRAMs and pins of the top
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# read_lef names a library after its file and refuses a second library of
# the same name, so each macro view is read from a run-time copy named after
# its macro.
file mkdir $::env(STAGE_DIR)/lef
foreach lef $::env(SAPONITE_MACRO_LEFS) {
    set file [open $lef]
    regexp -line {^MACRO\s+(\S+)} [read $file] -> macro
    close $file
    file copy -force $lef $::env(STAGE_DIR)/lef/$macro.lef
    read_lef $::env(STAGE_DIR)/lef/$macro.lef
}
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design saponite

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc track_density {layers} {
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set density 0.0
    foreach name $layers {
        set density [expr {$density + double($dbu) / [[$tech findLayer $name] getPitch]}]
    }
    return $density
}

# ----------------------------------------------------------------------------
# Grid and margins
# ----------------------------------------------------------------------------

# Outline corners stand on a whole number of sites (0.054 um) and rows
# (0.27 um).
set placement_grid 0.54

# The channels between partitions hold no row and no cell. At 4 um the
# global router took spine nets round through them (run route-9), and each
# channel cost the arm length that the spines need.
set core_margin  1.08
set channel      1.08
set row_halo     2.16
set sram_halo    6.48

# Between the die edge and the partitions, four rows (or a column as wide)
# hold the top's buffer of each PHY pin, outside the partitions' row halo.
set port_band    1.08
set edge_margin  [expr {$core_margin + $port_band + $row_halo}]

# ----------------------------------------------------------------------------
# Spine width
# ----------------------------------------------------------------------------

# Every partition pin that is not a PHY pin has its net along the arm: 854
# nets crossed the west end of the spine and 721 the south end in run
# route-9, where 390 received-word, scan and ring wires had been planned
# and the router went round through the channels. The width that the
# die-area goal leaves (118,000 um2 of bounding box) gives these wires 43%
# of the arm's tracks in its direction.
set through_wires 0
foreach n {0 1 2 3} {
    set nets {}
    foreach iterm [[$block findInst u_port$n] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![string match phy_* [[$iterm getMTerm] getName]]} { lappend nets $net }
    }
    incr through_wires [llength [lsort -unique $nets]]
}
set through_share 0.43
set spine_west  [expr {$through_wires / ($through_share * [track_density {M3 M5 M7}])}]
set spine_south [expr {$through_wires / ($through_share * [track_density {M2 M4 M6}])}]
set spine [snap_up [expr {max($spine_west, $spine_south)}] 1.0]
puts [format "spine: %d wires at the corner end, %.1f um west, %.1f um south, %.1f um used" \
    $through_wires $spine_west $spine_south $spine]

# ----------------------------------------------------------------------------
# Corner region
# ----------------------------------------------------------------------------

# Banks stand in two rows of two mirrored pairs by the inner corner, with
# the crossbar east of the upper row, and the delay lines in a row below.
# Halos of neighbouring macros meet but never overlap, because tapcell cuts
# rows wrongly where they do.
lassign [master_size fakeregfile_128x64] bank_width bank_height
lassign [master_size fakeram_256x64] delay_width delay_height
set crossbar      44.0
set pair_channel  14.0
set pair_gap      [expr {2 * $sram_halo + 0.216}]
set row_gap       [expr {2 * $sram_halo + 0.54}]
set corner_offset [expr {$row_halo + $sram_halo + 0.54}]

set bank_row  [expr {2 * (2 * $bank_width + $pair_channel) + $pair_gap}]
set delay_row [expr {2 * (2 * $delay_width + $pair_channel) + $pair_gap}]
set corner_height [expr {$corner_offset + 2 * $bank_height + $delay_height + 2 * $row_gap + $sram_halo + $core_margin}]
set corner_width  [expr {max($crossbar + $bank_row, $corner_offset + $delay_row) + $sram_halo + $core_margin}]
puts [format "corner region: %.1f um wide and %.1f um high for the SRAMs" $corner_width $corner_height]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [master_size port_west]  west_width  west_height
lassign [master_size port_south] south_width south_height

# Both arms are as deep as the deeper partition and its spine, or as the
# corner region needs, whichever is more, so the corner region and the notch
# are square. A deeper arm widens its spine.
set arm_depth [expr {max($edge_margin + max($west_width, $south_height) + $row_halo + $spine + $core_margin, \
    $corner_width, $corner_height)}]
set notch_x [snap_up $arm_depth $placement_grid]
set notch_y $notch_x
set west_arm  [expr {4 * $west_height + 3 * $channel}]
set south_arm [expr {4 * $south_width + 3 * $channel}]
set side [snap_up [expr {max($notch_y + $west_arm, $notch_x + $south_arm) + $edge_margin}] $placement_grid]

puts [format "outline: %.3f um square, notch from (%.3f, %.3f), arms %.2f and %.2f um long" \
    $side $notch_x $notch_y $west_arm $south_arm]
puts [format "spines: %.2f um west, %.2f um south" \
    [expr {$notch_x - $core_margin - $edge_margin - $west_width - $row_halo}] \
    [expr {$notch_y - $core_margin - $edge_margin - $south_height - $row_halo}]]

set die_outline [list 0 0  $side 0  $side $notch_y  $notch_x $notch_y  $notch_x $side  0 $side]
set core_low    $core_margin
set core_high   [expr {$side - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core_outline [list $core_low $core_low  $core_high $core_low  $core_high $core_notch_y \
    $core_notch_x $core_notch_y  $core_notch_x $core_high  $core_low $core_high]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The notch belongs to the timebase and clock generator, so no wire of the
# top may enter it on any layer.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]
}

# The last M3 track before a notch edge (x = 178.713 um against the edge at
# 178.74 um in route-13) lands its M2 via 13 nm from the notch, and the
# detailed route left a net there with two spacing markers against the notch
# after 64 iterations. M2 and M3 keep out of a 54 nm band along both notch
# edges from the start, so that no route uses those tracks.
set band 0.054
foreach name {M2 M3} {
    set layer [[$block getTech] findLayer $name]
    odb::dbObstruction_create $block $layer \
        [expr {round(($notch_x - $band) * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($notch_x * $dbu)}] [expr {round($side * $dbu)}]
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round(($notch_y - $band) * $dbu)}] \
        [expr {round($side * $dbu)}] [expr {round($notch_y * $dbu)}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Port 0 sits at the inner corner and port 3 at the far end of the west arm.
for {set n 0} {$n < 4} {incr n} {
    set y [expr {$notch_y + $n * ($west_height + $channel)}]
    place_macro -macro_name u_port$n -location [list $edge_margin $y] -orientation R0
}

# Port 4 sits at the inner corner and port 7 at the far end of the south arm.
for {set n 4} {$n < 8} {incr n} {
    set x [expr {$notch_x + ($n - 4) * ($south_width + $channel)}]
    place_macro -macro_name u_port$n -location [list $x $edge_margin] -orientation R0
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set banks {}
set delay_lines {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend banks [$inst getName] }
        fakeram_256x64     { lappend delay_lines [$inst getName] }
    }
}
set banks       [lsort -dictionary $banks]
set delay_lines [lsort -dictionary $delay_lines]
puts "banks: $banks"
puts "delay lines: $delay_lines"

# Macros stand in mirrored pairs, pins facing a common channel that holds
# their pipeline registers: the left one is flipped (MY), the right one is not.
proc place_pair_row {instances master right top pair_channel pair_gap} {
    lassign [master_size $master] width height
    set pair_width [expr {2 * $width + $pair_channel}]
    set pairs [expr {[llength $instances] / 2}]
    set left [expr {$right - $pairs * $pair_width - ($pairs - 1) * $pair_gap}]
    set bottom [expr {$top - $height}]
    set index 0
    foreach name $instances {
        set pair [expr {$index / 2}]
        set pair_left [expr {$left + $pair * ($pair_width + $pair_gap)}]
        if {$index % 2 == 0} {
            set x $pair_left
            set orientation MY
        } else {
            set x [expr {$pair_left + $width + $pair_channel}]
            set orientation R0
        }
        place_macro -macro_name $name -location [list [snap $x 0.054] [snap $bottom 0.27]] \
            -orientation $orientation
        incr index
    }
    return $bottom
}

set corner_x [expr {$notch_x - $corner_offset}]
set corner_y [expr {$notch_y - $corner_offset}]

set bottom [place_pair_row [lrange $banks 0 3] fakeregfile_128x64 \
    [expr {$notch_x - $crossbar}] $corner_y $pair_channel $pair_gap]
set bottom [place_pair_row [lrange $banks 4 7] fakeregfile_128x64 \
    $corner_x [expr {$bottom - $row_gap}] $pair_channel $pair_gap]
place_pair_row $delay_lines fakeram_256x64 \
    $corner_x [expr {$bottom - $row_gap}] $pair_channel $pair_gap

foreach name [concat $banks $delay_lines] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs and tie cells
# ----------------------------------------------------------------------------

# Each SRAM keeps the row halo on its pin side and a wide keep-out on the
# other three, left for decap. tapcell cuts the rows by these halos.
set pin_side  [expr {round($row_halo * $dbu)}]
set wide_side [expr {round($sram_halo * $dbu)}]
foreach name [concat $banks $delay_lines] {
    set inst [$block findInst $name]
    if {[$inst getOrient] eq "R0"} {
        odb::dbBox_create $inst $pin_side $wide_side $wide_side $wide_side
    } else {
        odb::dbBox_create $inst $wide_side $wide_side $pin_side $wide_side
    }
}

# One tie cell per load, placed with it, instead of the netlist's single one
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc center_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set pin_depth 0.192

# PHY pins face the partition pin that they feed, so each is one straight
# stub from the die edge.
for {set n 0} {$n < 8} {incr n} {
    set inst [$block findInst u_port$n]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match "phy${n}_*" $name]} {
            continue
        }
        set iterm [$inst findITerm [string map [list phy${n}_ phy_] $name]]
        lassign [center_um [$iterm getBBox]] x y
        if {$n < 4} {
            place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] \
                -pin_size [list $pin_depth 0.024]
        } else {
            place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
                -pin_size [list 0.024 $pin_depth]
        }
    }
}

proc bterm_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Pins go on every other track, starting at the first track at a given
# distance along a notch edge from the inner corner. The notch corner stands
# on the placement grid (0.54 um), which is no whole number of M4 or M5
# tracks (0.048 um): pins placed at a fixed distance from it were off the
# track grid (1,105 DRT-0422 warnings in route-10), and the detailed router
# left two of their nets with a pin not reached (DRT-0206, route-10 and
# route-11 finish stages).
set notch_pitch 0.096

# First track of layer at or above value (um) along axis (x or y), in um
proc track_at {layer axis value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set coords [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($value * $dbu)}]
    foreach coord $coords {
        if {$coord >= $target} { return [expr {double($coord) / $dbu}] }
    }
    error "no $layer track at $axis >= $value um"
}

proc place_notch_pins {names edge start} {
    global notch_x notch_y notch_pitch pin_depth
    if {$edge eq "west"} {
        set offset [expr {[track_at M4 y [expr {$notch_y + $start}]] - $notch_y}]
    } else {
        set offset [expr {[track_at M5 x [expr {$notch_x + $start}]] - $notch_x}]
    }
    foreach name $names {
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer M4 \
                -location [list [expr {$notch_x - $pin_depth / 2}] [expr {$notch_y + $offset}]] \
                -pin_size [list $pin_depth 0.024]
        } else {
            place_pin -pin_name $name -layer M5 \
                -location [list [expr {$notch_x + $offset}] [expr {$notch_y - $pin_depth / 2}]] \
                -pin_size [list 0.024 $pin_depth]
        }
        set offset [expr {$offset + $notch_pitch}]
    }
    return $offset
}

proc place_centered {names edge center} {
    global notch_pitch
    return [place_notch_pins $names $edge [expr {$center - [llength $names] * $notch_pitch / 2.0}]]
}

# Corner ends of the notch edges: the clock at the inner corner, then the
# node outputs, the local stream, the timebase, the ring and test pins.
set node_data [bterm_names {node_data*}]
set west_names  [concat [bterm_names {core_clk node_valid node_epoch*}] [lrange $node_data 0 127] [bterm_names {time_* conv8_*}]]
set south_names [concat [bterm_names {core_rst_n}] [lrange $node_data 128 255] [bterm_names {ring_* scan_en test_mode scan_in* scan_out*}]]

set west_end  [place_notch_pins $west_names west 0.5]
set south_end [place_notch_pins $south_names south 0.5]

# Each peer stream stands on the notch edge beside its own partition.
for {set n 0} {$n < 8} {incr n} {
    set names [bterm_names [list conv${n}_*]]
    lassign [center_um [[$block findInst u_port$n] getBBox]] x y
    if {$n < 4} {
        set center [expr {max($y - $notch_y, $west_end + 2.0 + [llength $names] * $notch_pitch / 2.0)}]
        place_centered $names west $center
    } else {
        set center [expr {max($x - $notch_x, $south_end + 2.0 + [llength $names] * $notch_pitch / 2.0)}]
        place_centered $names south $center
    }
}

# Every signal pin has its centre on a track of its layer's preferred
# direction (M4 horizontal, M5 vertical)
set tracks {}
foreach layer {M4 M5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach coord [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks $layer $coord 1
    }
}
set off_track {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the pin plan"
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set centre [expr {$layer eq "M4" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            if {![dict exists $tracks $layer $centre]} { lappend off_track [$bterm getName] }
        }
    }
}
if {[llength $off_track]} {
    error "[llength $off_track] pins off the track grid, e.g. [lrange $off_track 0 4]"
}
puts "pins: [llength [$block getBTerms]], all signal pins on tracks"

write_db $::env(STAGE_DIR)/2_floorplan.odb
