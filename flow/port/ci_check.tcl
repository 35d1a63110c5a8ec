# ============================================================================
# ci_check.tcl : constraint, placement and supply checks for CI
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/3_gplace.odb
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A pattern that matches nothing only warns, so every warning while the SDC
# is read fails the check
utl::teeStringBegin
read_flow_sdc
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $log]
if {$warnings > 0} { lappend failures "$warnings warnings while the SDC was read" }

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} { lappend failures "check_setup: [lindex [split $log \n] 0]" }

# The resets carry a bound instead of an input delay, so an input without
# a delay fails only when no constrained path starts at it
utl::teeStringBegin
check_setup -verbose -no_input_delay
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
        lappend failures "input $port has neither a delay nor a bound"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Legalised in this session only, so check_placement can judge every
# instance, macros included
detailed_placement
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
puts "macros: $macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating > 0} { lappend failures "$floating supply pins without a net" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures { puts "CI FAIL: $failure" }
if {[llength $failures] > 0} { exit 1 }
puts "CI PASS: $::env(STAGE_LEVEL) constraints, placement and supplies"
