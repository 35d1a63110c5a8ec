# ============================================================================
# droute.tcl : detailed route of the finish, eco and metal-eco stages
# ============================================================================

# Signal wires of every net but the supplies and the clock tree go; the
# global route's guides stay, so the detailed route lays them all again.
# The clock wires stay as the tree laid them, because no repair changes the
# tree. Returns the number of nets that lost their wires.
proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# detailed_route with markers to REPORT (a step report each STEP iterations)
# and at most ITERATIONS iterations. A pin that a kept wire blocks stops the
# router (DRT-1231): its net loses its wire too, and the route runs again, at
# most ATTEMPTS times in all. Any other failure stops the stage. Returns the
# number of routes run; the caller reads detailed_route_num_drvs.
proc route_in_detail {report step iterations attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc           $report \
                -drc_report_iter_step $step \
                -droute_end_iter      $iterations \
                -verbose              1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} { return $attempt }
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0 || $attempt == $attempts} { error $message }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "route again without the wire of [$net getName], whose pin $pin lost its access point"
        }
    }
}
