# ============================================================================
# scan_reorder.tcl : the top's scan chains re-ordered along the clock leaves
# ============================================================================
# Sourced by cts_repair.tcl once the clock trees are built, ahead of timing
# repair. The chains were stitched by location at global placement, before
# the tree existed, so consecutive flops often hang on different leaves: on
# route-4's tree, 3,896 of the 4,582 hold misses at FF were shift paths
# between flops of two leaves, and one was between flops of one leaf. Each
# chain keeps its flops, its first and its last flop and its synchroniser
# pairs, and now walks every leaf's flops in one run: the leaves in the order
# of a depth-first walk of the clock tree, each leaf's flops nearest first.
# Only the hops between leaves keep a clock skew that hold repair has to
# mend.
#
# Reads   reports/3_scan_chains.txt (the stitching record)
# Writes  reports/4_scan_chains.txt (the same format, the new order)

proc scan_read_chains {path} {
    set chains {}
    set file [open $path]
    set current ""
    while {[gets $file line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)} $line -> index clock count]} {
            set current $index
            dict set chains $index [dict create clock $clock count $count flops {} header $line]
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$current eq ""} { error "scan record $path: a flop before any chain" }
            dict with chains $current { lappend flops $name }
        } elseif {[string trim $line] ne ""} {
            error "scan record $path: cannot read '$line'"
        }
    }
    close $file
    dict for {index chain} $chains {
        if {[llength [dict get $chain flops]] != [dict get $chain count]} {
            error "scan record $path: chain $index lists [llength [dict get $chain flops]] of [dict get $chain count] flops"
        }
    }
    return $chains
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock tree cells above a leaf net, from the root down, joined into
# one key, so that sorting the keys walks the tree depth first
proc scan_tree_path {leaf} {
    set block [ord::get_db_block]
    set net [$block findNet $leaf]
    set path {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [join $path "\x01"]
}

# The new order of one chain: a list of instances
proc scan_reorder_chain {block names} {
    # Units: a synchroniser's first stage and its second stage stay together,
    # as the stitcher placed them
    set units {}
    set unit {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan chain flop $name is not in the database" }
        lappend unit $inst
        if {![regexp {\.sync_stage1((?:\\?\[\d+\\?\])?)\$} $name]} {
            lappend units $unit
            set unit {}
        }
    }
    if {[llength $unit]} { error "scan chain ends on a synchroniser's first stage ([lindex $names end])" }

    # Leaf of a unit: the net on its first flop's clock pin
    set leaves {}
    set members {}
    foreach unit $units {
        set net [[[lindex $unit 0] findITerm CLK] getNet]
        if {$net eq "NULL"} { error "[[lindex $unit 0] getName] has no clock net" }
        set leaf [$net getName]
        if {![dict exists $members $leaf]} { lappend leaves $leaf; dict set members $leaf {} }
        dict lappend members $leaf $unit
    }

    set first [lindex $units 0]
    set last  [lindex $units end]
    set first_leaf [[[[lindex $first 0] findITerm CLK] getNet] getName]
    set last_leaf  [[[[lindex $last 0] findITerm CLK] getNet] getName]
    # The last flop's leaf goes last, so the chain still ends on its old flop
    if {$first_leaf ne $last_leaf} {
        set leaves [concat [lsearch -all -inline -not -exact $leaves $last_leaf] [list $last_leaf]]
    }

    # Leaves in the order of a walk down the clock tree, so that a hop
    # between two leaves mostly joins siblings, whose clock paths part only
    # at their common parent. A hop between leaves whose paths part near the
    # root carries the derates of both whole branches into its hold check.
    # The walk starts at the first flop's leaf, and the last flop's leaf goes
    # last.
    set walk [lsort -ascii -index 1 [lmap leaf $leaves { list $leaf [scan_tree_path $leaf] }]]
    set walk [lmap entry $walk { lindex $entry 0 }]
    set start [lsearch -exact $walk $first_leaf]
    set walk [concat [lrange $walk $start end] [lrange $walk 0 [expr {$start - 1}]]]
    if {$last_leaf ne $first_leaf} {
        set walk [concat [lsearch -all -inline -not -exact $walk $last_leaf] [list $last_leaf]]
    }
    set leaves $walk

    set order {}
    set tail {}
    set position [scan_centre [lindex $first 0]]
    foreach leaf $leaves {
        set pool [dict get $members $leaf]
        if {$leaf eq $first_leaf} {
            set pool [lsearch -all -inline -not -exact $pool $first]
            lappend order {*}$first
            set position [scan_centre [lindex $first end]]
        }
        if {$leaf eq $last_leaf && [llength $units] > 1} {
            set pool [lsearch -all -inline -not -exact $pool $last]
            set tail $last
        }
        # Nearest unit first, from where the chain stands
        while {[llength $pool]} {
            set best 0
            set best_distance -1
            lassign $position x y
            for {set i 0} {$i < [llength $pool]} {incr i} {
                lassign [scan_centre [lindex $pool $i 0]] ux uy
                set distance [expr {abs($ux - $x) + abs($uy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set unit [lindex $pool $best]
            set pool [lreplace $pool $best $best]
            lappend order {*}$unit
            set position [scan_centre [lindex $unit end]]
        }
    }
    lappend order {*}$tail
    if {[llength $order] != [llength $names]} {
        error "scan re-order lost flops: [llength $order] of [llength $names]"
    }
    return $order
}

# Connects each flop's SI to the previous flop's QN net. The first SI keeps
# its scan-in net and the last QN its scan-out load. Buffers left without a
# load by the change are removed.
proc scan_restitch {block order} {
    set first [lindex $order 0]
    set previous ""
    set old_nets {}
    foreach inst $order {
        set si [$inst findITerm SI]
        if {$previous ne ""} {
            set source [[$previous findITerm QN] getNet]
            if {$source eq "NULL"} { error "[$previous getName] has no QN net" }
            set old [$si getNet]
            if {$old ne "NULL" && $old ne $source} { dict set old_nets [$old getName] $old }
            if {$old ne $source} {
                $si disconnect
                $si connect $source
            }
        }
        set previous $inst
    }

    # Buffers that drove only SI pins of the old order
    set removed 0
    set nets [dict values $old_nets]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1} continue
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend nets $input }
    }
    return $removed
}

proc scan_reorder {block record report} {
    set dbu [$block getDbUnitsPerMicron]
    set chains [scan_read_chains $record]
    set file [open $report w]
    dict for {index chain} $chains {
        set names [dict get $chain flops]
        set order [scan_reorder_chain $block $names]
        set removed [scan_restitch $block $order]

        set length 0
        set hops 0
        set previous ""
        foreach inst $order {
            if {$previous ne ""} {
                lassign [scan_centre $inst] x y
                lassign [scan_centre $previous] px py
                incr length [expr {abs($x - $px) + abs($y - $py)}]
                if {[[[$inst findITerm CLK] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
                    incr hops
                }
            }
            set previous $inst
        }
        puts $file [format "chain %d  clock %-8s  flops %5d  leaf hops %4d  wire %.0f um  buffers removed %d" \
            $index [dict get $chain clock] [llength $order] $hops [expr {$length / double($dbu)}] $removed]
        foreach inst $order { puts $file "  [$inst getName]" }
        puts [format "scan chain %d: %d flops, %d hops between leaves, %.0f um, %d buffers removed" \
            $index [llength $order] $hops [expr {$length / double($dbu)}] $removed]
    }
    close $file
}
