# ============================================================================
# flat_timing_net_missing.tcl : SPEF without the core_clk net
# ============================================================================
# tclsh tests/cases/flat_timing_net_missing.tcl INPUT OUTPUT copies the SPEF
# without the D_NET section of core_clk, the port's clock input.
# tools/flat_timing.tcl must fail it on annotation.

lassign $argv input output
set file [open $input]
set text [read $file]
close $file

if {![regexp -line {^(\*\d+) core_clk$} $text -> index]} { error "$input maps no net core_clk" }
set start [string first "\n*D_NET $index " $text]
if {$start < 0} { error "$input has no D_NET for core_clk ($index)" }
set end [string first "\n*END\n" $text $start]

set file [open $output w]
puts -nonewline $file [string range $text 0 $start]
puts -nonewline $file [string range $text [expr {$end + 6}] end]
close $file
