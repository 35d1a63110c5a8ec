# ============================================================================
# cts.tcl : core and ring clock trees with the core latency groups
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/top/groups.tcl

read_db $::env(STAGE_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_flow_sdc
set_flow_parasitics
set_flow_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Clock buffers are LVT, as everywhere in the project
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trunk_buffer     BUFx16f_ASAP7_75t_L
set branch_buffer    BUFx16f_ASAP7_75t_L
set delay_cell       BUFx2_ASAP7_75t_L

# The partitions' placed views load each core_clk pin with all their flops
# (185 fF)
set partition_buffer BUFx24_ASAP7_75t_L

# Register branches whose flops arrive earlier than the latest branch by
# more than this get delay cells
set balance_tolerance 10

# SRAM pins closer than this share a leaf buffer
set leaf_reach 20

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

proc pin_location {pin} {
    global dbu
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Drives pins from a new buffer placed at location; returns the buffer's
# input pin and output net. Its net takes another name than the buffer,
# because a Verilog netlist may not give one name to a net and an instance.
proc buffer_pins {pins cell name location} {
    set net [get_nets -of_objects [lindex $pins 0]]
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_n]
    set input [get_pins [get_full_name $buffer]/A]
    return [list $input [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}

# Delay cells ahead of each entry's pin until the mean arrival at its sinks
# is within half a cell of its target. entries: name {pin sinks target}.
# Each round adds or removes as many cells as the shortfall over one cell's
# own delay, and legalises them. Rounds are needed because new cells move
# when legalised and their nets get wire parasitics only from
# estimate_parasitics, and because a delay cell loads the parent net less
# than the buffer behind it, which makes every sibling earlier.
proc delay_to {entries} {
    global delay_cell
    set cells {}
    dict for {name entry} $entries { dict set cells $name {} }
    set cell_delay 20.0
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        dict for {name entry} $entries {
            lassign $entry pin sinks target
            set count [expr {round(($target - [mean_arrival $sinks]) / $cell_delay)}]
            for {} {$count > 0} {incr count -1} {
                set cell [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] \
                    -load_pins $pin -location [pin_location $pin] -buffer_name clock_delay_ -net_name clock_delay_n_]
                dict lappend cells $name [get_full_name $cell]
                incr changed
            }
            for {} {$count < 0 && [llength [dict get $cells $name]]} {incr count} {
                remove_buffers [lindex [dict get $cells $name] end]
                dict set cells $name [lrange [dict get $cells $name] 0 end-1]
                incr changed
            }
        }
        if {$changed == 0} break
        detailed_placement
        estimate_parasitics -placement

        # Mean delay of one cell, input to output, over the cells placed
        set sum 0.0
        set count 0
        dict for {name list} $cells {
            foreach cell $list {
                set sum [expr {$sum + [clock_arrival [get_pins $cell/Y]] - [clock_arrival [get_pins $cell/A]]}]
                incr count
            }
        }
        if {$count} { set cell_delay [expr {$sum / $count}] }
    }
    set counts {}
    dict for {name list} $cells { dict set counts $name [llength $list] }
    return $counts
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Macro clock pins held off the register trees
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs and partitions on one macro tree balanced
# against the flops, which would undo the latency groups and left the far
# partitions' ring_clk pins 260 ps after the ring flops. Their clock pins
# are disconnected here and get their own subtrees after the trunks.
set macro_pins {}
foreach clock {core_clk ring_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macro_pins $clock [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Leaves of 30 sinks over 40 um reached 70.8 ps of clock slew at TT in run
# route-6, against the 60 ps limit; 20 sinks over 30 um load a leaf buffer
# with about two thirds of that wire and pin capacitance.
# No net of the tree gets a non-default rule. With the builder's default
# rules (double spacing on 285 nets), the global route of route-8's tree
# left 174 overflowing edges at the inner corner after 5 congestion
# iterations, and then took the rules off one net at a time (GRT-0273),
# each time running its iterations again, for more than 80 minutes. The same
# tree without them routed with no overflow in 30 iterations (5.4 minutes).
clock_tree_synthesis \
    -apply_ndr                    none \
    -buf_list                     $clock_buffers \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 30 \
    -dont_use_dummy_load \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf buffers beside their flops
# ----------------------------------------------------------------------------

# The builder leaves a leaf buffer at its H-tree node, which for the ring
# clock and the gated entry clocks of the queues and spines stood 40 to 88 um
# from the middle of the flops it drives (clkbuf_4_5__f_ring_clk at (174, 82)
# for nine flops at (130 to 150, 16 to 30)). Their clock pins reached 108 ps
# of slew at TT in route-10, against 60 ps. Each leaf buffer, one that drives
# flops only, moves to the middle of its flops; its input wire from the
# parent buffer grows by as much, with one pin on it.
set leaf_offset 15
set moved {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
    }
    if {![llength $sinks]} continue
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x / double($dbu) / [llength $sinks]}]
        set y [expr {$y + $sink_y / double($dbu) / [llength $sinks]}]
    }
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr {abs($x - $driver_x / double($dbu)) + abs($y - $driver_y / double($dbu))}]
    if {$distance > $leaf_offset} {
        set master [$inst getMaster]
        $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
            [expr {round($y * $dbu - [$master getHeight] / 2)}]
        lappend moved $distance
    }
}
puts [format "leaf buffers moved beside their flops: %d, by up to %.1f um" \
    [llength $moved] [tcl::mathfunc::max 0 {*}$moved]]

# ----------------------------------------------------------------------------
# Leaf buffers on their nearest tap
# ----------------------------------------------------------------------------

# The builder hangs each leaf buffer on an H-tree tap by the tree's
# topology, not by where the leaf's flops lie. In release-8b, 16 leaves of
# core_clk's register tree with their flops at (146 to 173, 154 to 176) hung
# on clkbuf_5_15__f_core_clk_regs at (144.5, 80.6), 90 to 106 um away, while
# clkbuf_5_18__f_core_clk_regs of the same level stood at (165.2, 167.3).
# That tap's wire made those leaves' flops the latest register branch
# (520.1 ps at the tree stage), to which every other branch was delayed
# with 2,463 delay cells. A leaf buffer farther than tap_reach from its tap
# moves to the nearest tap of the same tree and level, where that tap is
# nearer by tap_gain at least; the leaf keeps the tree's depth.
set tap_reach 40
set tap_gain 20
proc output_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
# Taps: the buffers that drive leaf buffers, by tree and level
set taps {}
set leaf_inputs {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} continue
    set tap [$driver getInst]
    if {![regexp {^clkbuf_(\d+)_\d+_} [$tap getName] -> level]} continue
    dict set taps $tree $level [$tap getName] $driver
    lappend leaf_inputs [list $input $tree $level $driver]
}
set retapped {}
foreach entry $leaf_inputs {
    lassign $entry input tree level driver
    lassign [output_xy $input] x y
    lassign [output_xy $driver] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance <= $tap_reach} continue
    set best $driver
    set best_distance $distance
    dict for {name candidate} [dict get $taps $tree $level] {
        lassign [output_xy $candidate] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    if {$distance - $best_distance < $tap_gain} continue
    $input disconnect
    $input connect [$best getNet]
    lappend retapped [list [[$input getInst] getName] [[$driver getInst] getName] [[$best getInst] getName] \
        $distance $best_distance]
}
foreach entry $retapped {
    puts [format "leaf %s: tap %s at %.1f um replaced by %s at %.1f um" {*}[lrange $entry 0 1] \
        [lindex $entry 3] [lindex $entry 2] [lindex $entry 4]]
}
puts "leaf buffers moved to a nearer tap: [llength $retapped]"

# ----------------------------------------------------------------------------
# Gated roots beside their clock gates
# ----------------------------------------------------------------------------

# The builder puts a gated tree's root buffer at the middle of its sinks,
# however far that lies from the clock gate. In release-6,
# clkbuf_0_g_queue[0].u_queue.g_entry[3].entry_clock stood 35 um from its
# ICGx1_ASAP7_75t_R, whose output wire (12.5 fF on the routed top) gave
# 195.8 ps of slew and 89 ps of delay at SS and made that entry's 17 flops
# the latest of G0 (525.0 ps; G0 skew 104.6 ps against 100). The estimate
# at placement, on which the register branches are balanced, read 66 ps of
# core_clk skew. A root buffer farther than gate_reach from its gate moves
# beside it, so that the buffer's drive, not the gate's, carries the wire.
set gate_reach 10
set gate_moved {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_out [$inst findITerm GCLK]
    if {$gate_out eq "NULL" || [$gate_out getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$gate_out getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    lassign [$gate_out getAvgXY] found gate_x gate_y
    lassign [[lindex $loads 0] getAvgXY] found root_x root_y
    set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($dbu)}]
    if {$distance <= $gate_reach} continue
    lassign [$inst getLocation] x y
    $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    lappend gate_moved $distance
}
puts [format "gated root buffers moved beside their clock gates: %d, from up to %.1f um" \
    [llength $gate_moved] [tcl::mathfunc::max 0 {*}$gate_moved]]

# ----------------------------------------------------------------------------
# Far flops
# ----------------------------------------------------------------------------

# A leaf may still hold a flop far from the others (far_flops.tcl). Flops
# farther than far_reach from their leaf buffer get a buffer of their own,
# one for each group within leaf_reach of each other, on the net of the
# leaf buffer's own level, so that they keep the tree's depth (mode level,
# as in the ports). Hung on the leaf net one level lower (mode leaf), 24
# far flops of g_queue[4] and g_spine[0] were G0's latest sinks in trial
# tri-6, at 500.4 to 519.3 ps; with mode level the core_clk flops spread
# over 52.1 ps at global route in trial tri-6b, against 60.8 in tri-6 and
# 81.7 in release-6.
source $::env(FLOW_DIR)/common/far_flops.tcl
set far_reach 35
set far_buffers [buffer_far_flops $block [lindex $clock_buffers 0] $far_reach $leaf_reach level]
puts "buffers for far flops: $far_buffers"

# Each cell goes to the nearest free site, searched over up to 60 um. With
# the spare flops in the corner region's west part, the builder put two
# H-tree buffers (clkbuf_4_4_0 and clkbuf_4_5_0 at 177.9, 54.2 um) between
# an SRAM's halo and a south partition, farther than the default 27 um from
# any row (DPL-0036).
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Both clocks enter near the inner corner, where a trunk buffer drives the
# register tree and the heads of the macro subtrees
foreach clock {core_clk ring_clk} {
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set location [list [expr {[$pin_box xMin] / double($dbu) - 2.0}] [expr {[$pin_box yMin] / double($dbu) - 2.0}]]
    set trunk [insert_buffer -buffer_cell $trunk_buffer -net [get_nets $clock] -location $location \
        -buffer_name ${clock}_trunk -net_name ${clock}_trunk_n]
    set trunk_net [[[sta::sta_to_db_inst $trunk] findITerm Y] getNet]
    foreach entry [dict get $macro_pins $clock] {
        lassign $entry name terminal
        [[$block findInst $name] findITerm $terminal] connect $trunk_net
    }
}

# ----------------------------------------------------------------------------
# SRAM subtrees
# ----------------------------------------------------------------------------

# One stem from the trunk to the middle of the SRAM clock pins, then one
# head per latency group and a leaf buffer per pair of facing pins. Each
# bank's rclk and wclk thus share the trunk and the stem, and split only
# at the group heads beside the banks.
set sram_pins {}
dict for {group setting} $latency_groups {
    foreach sink [dict get $setting sinks] { lappend sram_pins [get_pins $sink] }
}
buffer_pins $sram_pins $branch_buffer core_clk_srams [centroid $sram_pins]

set heads {}
dict for {group setting} $latency_groups {
    set pins {}
    foreach sink [dict get $setting sinks] { lappend pins [get_pins $sink] }
    set head_input [lindex [buffer_pins $pins $branch_buffer core_clk_$group [centroid $pins]] 0]
    dict set heads $group [list $head_input $pins]

    # Leaves: pins within reach of the first pin of each cluster
    set left $pins
    while {[llength $left]} {
        lassign [pin_location [lindex $left 0]] first_x first_y
        set cluster {}
        set rest {}
        foreach pin $left {
            lassign [pin_location $pin] x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $leaf_reach} {
                lappend cluster $pin
            } else {
                lappend rest $pin
            }
        }
        buffer_pins $cluster $branch_buffer core_clk_${group}_leaf [centroid $cluster]
        set left $rest
    }
}

# ----------------------------------------------------------------------------
# Partition subtrees
# ----------------------------------------------------------------------------

# For each clock, one buffer for each arm and one beside each partition
# pin, which carries the partition's whole clock input
set leaves {}
foreach clock {core_clk ring_clk} {
    set arms {}
    foreach entry [dict get $macro_pins $clock] {
        lassign $entry name terminal
        if {[string match port_* [[[$block findInst $name] getMaster] getName]]} {
            dict lappend arms [[[$block findInst $name] getMaster] getName] [get_pins $name/$terminal]
        }
    }
    dict for {master pins} $arms {
        buffer_pins $pins $branch_buffer ${clock}_$master [centroid $pins]
        foreach pin $pins {
            set name [get_full_name [get_cells -of_objects $pin]]
            lassign [buffer_pins [list $pin] $partition_buffer ${clock}_$name [pin_location $pin]] leaf_input
            dict set leaves $clock $name [list $leaf_input $pin $master]
        }
    }
}

repair_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register branches of core_clk
# ----------------------------------------------------------------------------

# The builder balances the 74 gated branches against the free ones only
# coarsely (flops at 317 to 411 ps). A branch is a clock gate with all its
# flops, or a leaf buffer that drives flops alone, and each early branch is
# delayed at its input to the latest one.
set registers {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend registers $pin
    }
}

# Flops that the builder hung on a net beside other buffers get a leaf
# buffer of their own, so that they form a branch too
set mixed {}
foreach pin $registers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
            dict lappend mixed [$net getName] $pin
            break
        }
    }
}
dict for {net pins} $mixed {
    buffer_pins $pins [lindex $clock_buffers 0] clock_leaf_ [centroid $pins]
}
estimate_parasitics -placement

set branches {}
set unbalanced 0
foreach pin $registers {
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set branch ""
    set net $leaf_net
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set branch [$inst getName]/CLK
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$branch eq ""} {
        set alone 1
        foreach iterm [$leaf_net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
                set alone 0
            }
        }
        if {!$alone || [driver_of $leaf_net] eq ""} {
            puts "left as built: [get_full_name $pin] on [$leaf_net getName]"
            incr unbalanced
            continue
        }
        set branch [[[driver_of $leaf_net] getInst] getName]/A
    }
    dict lappend branches $branch $pin
}

set latest 0.0
dict for {branch pins} $branches {
    set latest [expr {max($latest, [mean_arrival $pins])}]
}
set entries {}
dict for {branch pins} $branches {
    if {$latest - [mean_arrival $pins] > $balance_tolerance} {
        dict set entries $branch [list [get_pins $branch] $pins $latest]
    }
}
set counts [delay_to $entries]
puts [format "register branches: %d, %d delayed by %d cells to %.1f ps, %d flops left as built" \
    [dict size $branches] [dict size $entries] [tcl::mathop::+ 0 {*}[dict values $counts]] $latest $unbalanced]

set g0_arrival [mean_arrival $registers]
puts [format "G0 flops: %d, mean arrival %.1f ps" [llength $registers] $g0_arrival]

set ring_registers {}
foreach pin [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "is_clock"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend ring_registers $pin }
}
set ring_arrival [mean_arrival $ring_registers]
puts [format "ring flops: %d, mean arrival %.1f ps" [llength $ring_registers] $ring_arrival]

# ----------------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------------

# Each partition pin is delayed to the G0 arrival less the partition's own
# insertion, so that its flops land in G0, and each group head to the G0
# arrival plus the group's offset.
set entries {}
foreach clock {core_clk ring_clk} {
    set arrival [expr {$clock eq "core_clk" ? $g0_arrival : $ring_arrival}]
    dict for {name leaf} [dict get $leaves $clock] {
        lassign $leaf leaf_input pin master
        lassign [partition_insertion $master $clock] insertion source
        if {$source ne "view"} {
            puts [format "%s/%s: %s view, insertion taken as %.1f ps" $name $clock $source $insertion]
        }
        dict set entries $name/$clock [list $leaf_input [list $pin] [expr {$arrival - $insertion}]]
    }
}
dict for {group head} $heads {
    lassign $head head_input pins
    dict set entries $group [list $head_input $pins [expr {$g0_arrival + [dict get $latency_groups $group offset]}]]
}
set counts [delay_to $entries]
dict for {name entry} $entries {
    lassign $entry pin sinks target
    puts [format "%-10s mean %6.1f ps, target %6.1f ps, %d delay cells" \
        $name [mean_arrival $sinks] $target [dict get $counts $name]]
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The spare flops are sinks of the tree now, and keep their place in it
source $::env(FLOW_DIR)/common/spares.tcl
protect_spare_flops

puts [format "G0 flops after legalisation: mean arrival %.1f ps" [mean_arrival $registers]]
dict for {group head} $heads {
    lassign $head head_input pins
    puts [format "%-10s mean %6.1f ps" $group [mean_arrival $pins]]
}

write_db $::env(STAGE_DIR)/4_tree.odb
