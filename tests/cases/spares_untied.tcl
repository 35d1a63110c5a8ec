# ============================================================================
# spares_untied.tcl : one spare NAND2 input left open
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[string match spare_g*_nand2_0 [$inst getName]]} { lappend names [$inst getName] }
}
if {[llength $names] == 0} { error "no spare NAND2 in $::env(CASE_INPUT)" }
set inst [$block findInst [lindex [lsort $names] 0]]

set iterm [$inst findITerm A]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/A is not connected" }
set net [$iterm getNet]
puts "[$inst getName]/A taken off [$net getName]"
$net setDoNotTouch 0
$inst setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1

write_db $::env(CASE_OUTPUT)
