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
# and at most ITERATIONS iterations. Returns the pins at which the router
# stopped because a pin had no access point (DRT-1231), none for a route
# that ran to its end; any other failure stops the stage. The caller reads
# detailed_route_num_drvs.
#
# A route that stops, or ends with markers, is not run again in the same
# session: the router keeps its own copy of the design from its first run
# in a session, and a later detailed_route starts from that copy, with the
# wires of a route that stopped and without the changes made to the
# database's wires in between. In release-8b's eco stage the route of the
# changed nets stopped on DRT-1231 at 80% of its first iteration with 946
# markers; the route run again in the same session read no design ("Reading
# design" and pin access appear once in its log), began with the same 946
# markers and kept them over 13 iterations. In release-7's eco stage the
# route after destroy_signal_wires stood at the 316 markers of the route
# before it. The eco stage therefore lays the wires again in a new session
# (eco_reroute.tcl).
proc route_in_detail {report step iterations} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $report \
            -drc_report_iter_step $step \
            -droute_end_iter      $iterations \
            -verbose              1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} { return {} }
    set pins {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
        lappend pins $pin
    }
    if {[llength $pins] == 0} { error $message }
    return $pins
}
