# ============================================================================
# metal_eco_netlist.tcl : the change applied to the released netlist
# ============================================================================

# A fresh synthesis of the patched RTL maps the whole level anew: in the
# port rehearsal on release-4 its Vt mix and cones differed throughout, and
# sign-off's equivalence check left 5 CRC registers undecided between that
# netlist and the changed layout (record 2.35). So the change's netlist is
# the released synthesis with the layout's change applied at gate level.
# ECO_NETLIST_STEP patch reads the changed layout and writes the edits in
# the synthesised netlist's terms; apply makes them on that netlist.
#
# A net of the layout maps to the netlist through the cells that both hold.
# The flow's own buffers are passed through: upstream to the first driver
# that the netlist holds, or an input port; downstream to the pins and
# output ports that they feed. A spare cell enters the netlist under its
# own name once one of its outputs reaches a load.

if {$::env(STAGE_LEVEL) eq "saponite"} {
    source $::env(FLOW_DIR)/top/setup.tcl
} else {
    source $::env(FLOW_DIR)/common/setup.tcl
}

set stage_dir $::env(STAGE_DIR)
set edits_file $stage_dir/6_eco_netlist.tcl

proc spare_cell {inst} { string match spare_g* [$inst getName] }

# ----------------------------------------------------------------------------
# Edits from the changed layout
# ----------------------------------------------------------------------------

if {$::env(ECO_NETLIST_STEP) eq "patch"} {
    read_db $stage_dir/6_final.odb
    set block [ord::get_db_block]

    # Instance names of the released netlist
    set netlist_cells [dict create]
    set file [open $::env(ECO_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+(\S+)\s+\($} $line -> name]
            || [regexp {^\s+(?:port_west|port_south|fakeram\S*|fakeregfile\S*)\s+(\S+)\s+\($} $line -> name]} {
            if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
            dict set netlist_cells [string map {[ \\[ ] \\]} $name] 1
        }
    }
    close $file
    puts "netlist cells: [dict size $netlist_cells]"

    proc in_netlist {inst} { dict exists $::netlist_cells [$inst getName] }

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    # Spare cells in use: an output that reaches a load other than an idle
    # spare, repeated until no more join
    set used [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {![spare_cell $inst] || [dict exists $used [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                set loaded [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {![spare_cell $load_inst] || [dict exists $used [$load_inst getName]]} { set loaded 1 }
                }
                if {$loaded} {
                    dict set used [$inst getName] $inst
                    set grown 1
                    break
                }
            }
        }
    }

    # The netlist's name for the function on a layout net
    proc net_source {net} {
        set seen 0
        while {1} {
            if {[llength [$net getBTerms]] > 0} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
                }
            }
            set driver [driver_of $net]
            if {$driver eq ""} { error "[$net getName] has no driver" }
            set inst [$driver getInst]
            if {[spare_cell $inst]} { return [list net [$net getName]] }
            if {[in_netlist $inst]} { return [list pin [$inst getName] [[$driver getMTerm] getName]] }
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
                error "[$net getName] comes from [$inst getName], a [[$inst getMaster] getName] that the netlist lacks"
            }
            set net [[$inst findITerm A] getNet]
            if {[incr seen] > 64} { error "no source found for [$net getName]" }
        }
    }

    # Netlist pins and output ports that a layout net reaches, through the
    # flow's buffers
    proc net_loads {net} {
        set loads {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[spare_cell $inst]} continue
            if {[in_netlist $inst]} {
                # Scan enters after synthesis: the netlist's flops have no SI or SE
                if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {SI SE}} continue
                lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName]]
            } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
                lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
            } else {
                error "[$net getName] feeds [$inst getName], a [[$inst getMaster] getName] that the netlist lacks"
            }
        }
        return $loads
    }

    set file [open $stage_dir/6_eco_changed.txt]
    set changed [split [string trim [read $file]] \n]
    close $file

    set out [open $edits_file w]
    puts $out "# Edits of the released netlist, written by flow/common/metal_eco_netlist.tcl"
    dict for {name inst} $used {
        puts $out [list eco_cell $name [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                puts $out [list eco_pin $name [[$iterm getMTerm] getName] net [[$iterm getNet] getName]]
            } else {
                puts $out [list eco_pin $name [[$iterm getMTerm] getName] {*}[net_source [$iterm getNet]]]
            }
        }
    }
    foreach name $changed {
        set net [$block findNet $name]
        set source [net_source $net]
        foreach load [net_loads $net] {
            if {[lindex $load 0] eq "port"} {
                puts $out [list eco_port [lindex $load 1] {*}$source]
            } else {
                puts $out [list eco_pin {*}[lrange $load 1 2] {*}$source]
            }
        }
    }
    close $out
    puts "spare cells in use: [dict size $used], edits in $edits_file"
    exit
}

# ----------------------------------------------------------------------------
# The edits made on the released netlist
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(STAGE_LEVEL) eq "saponite"} {
    foreach lef $::env(SAPONITE_MACRO_LEFS) { read_lef $lef }
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(STAGE_LEVEL)
set block [ord::get_db_block]

proc source_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "the netlist has no port [lindex $args 0]" }
            return [$bterm getNet]
        }
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "the netlist has no cell $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[string map {. _ [ _ ] _ \\ {}} $name]_$pin]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
            return $net
        }
    }
}

proc eco_cell {name master} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} { error "the netlist already has a cell $name" }
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}

proc eco_pin {name pin args} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "the netlist's $name has no pin $pin" }
    set net [source_net {*}$args]
    if {[$iterm getNet] eq $net} return
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    incr ::pins_changed
}

proc eco_port {name args} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [source_net {*}$args]
    if {[$bterm getNet] eq $net} return
    # The old net keeps its other loads, under a name that is not the port's
    set old [$bterm getNet]
    $bterm disconnect
    if {[$old getName] eq $name} { $old rename eco_released_$name }
    $bterm connect $net
    incr ::pins_changed
}

set pins_changed 0
source $edits_file
puts "netlist pins and ports changed: $pins_changed"
write_verilog $stage_dir/synth.v
