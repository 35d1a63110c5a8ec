# ============================================================================
# spares_half_removed.tcl : spare groups of the west half removed
# ============================================================================

read_db $::env(CASE_INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Members by group, each with its centre in x
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {[dict size $groups] == 0} { error "no spare group in $::env(CASE_INPUT)" }

set removed 0
dict for {group members} $groups {
    set centre [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    if {$centre >= $middle} continue
    set net [$block findNet ${group}_low]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    foreach member $members {
        set inst [lindex $member 0]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
set line [format "%d of %d spare groups west of x = %.3f um" $removed [dict size $groups] [expr {double($middle) / $dbu}]]
if {$removed == 0} { error "no spare group to remove, $line" }
puts "removed $line"

write_db $::env(CASE_OUTPUT)
