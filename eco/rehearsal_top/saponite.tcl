# ============================================================================
# saponite.tcl : top rehearsal, metal revision and window flag
# ============================================================================

# ----------------------------------------------------------------------------
# Metal revision 0 to 1
# ----------------------------------------------------------------------------

eco_revision_bit metal 0 1

# ----------------------------------------------------------------------------
# STATUS window flag registered
# ----------------------------------------------------------------------------

# A core_clk spare flop in the south spine, where record 2.30's markers
# stood beside the supply stacks, with the inverter of its own group. The
# flop takes the window flag's inverted output, so its QN is the registered
# flag; the inverter turns it back for the read multiplexer's input, which
# took the buffered inverted flag before.
set flop  [eco_spare_flop 245.0 155.0 core_clk]
set group [string range $flop 0 [expr {[string last _flop_ $flop] - 1}]]
set window_n [eco_net_of {u_playout.window_open$_SDFFE_PN0P_/QN}]
eco_wire $flop/D $window_n

set late [eco_new_net eco_window_open_late]
eco_wire $flop/QN $late
eco_wire ${group}_inv_0/A $late

set late_n [eco_new_net eco_window_open_late_n]
eco_wire ${group}_inv_0/Y $late_n
eco_wire _56449_/A1 $late_n
