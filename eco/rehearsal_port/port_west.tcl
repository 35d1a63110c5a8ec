# ============================================================================
# port_west.tcl : port rehearsal, transmit valid held in test mode
# ============================================================================

# The net behind a port's own buffer: the buffer's output for an input, its
# input for an output
proc port_inner_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
        return [[$inst findITerm $pin] getNet]
    }
    error "port $name has no buffer of its own"
}

proc port_buffer_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/A" }
    }
    error "port $name has no driver"
}

# ----------------------------------------------------------------------------
# phy_tx_valid low while test_mode is set
# ----------------------------------------------------------------------------

# The phy_tx_clk spare flop nearest the port's phy_tx_valid buffer, and its
# group's NAND2 and inverter. The flop's QN is the inverted registered
# test_mode, and NAND2 with the inverter after it is the AND with the link's
# transmit valid, ahead of the port's output buffer.
set buffer_pin [port_buffer_input phy_tx_valid]
set buffer [[ord::get_db_block] findInst [string range $buffer_pin 0 end-2]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$buffer getLocation] buffer_x buffer_y
set flop  [eco_spare_flop [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] phy_tx_clk]
set group [string range $flop 0 [expr {[string last _flop_ $flop] - 1}]]
eco_wire $flop/D [port_inner_net test_mode]

set test_n [eco_new_net eco_test_mode_tx_n]
eco_wire $flop/QN $test_n
eco_wire ${group}_nand2_0/B $test_n

set valid [eco_net_of $buffer_pin]
eco_wire ${group}_nand2_0/A $valid

set gated_n [eco_new_net eco_phy_tx_valid_n]
eco_wire ${group}_nand2_0/Y $gated_n
eco_wire ${group}_inv_0/A $gated_n

set gated [eco_new_net eco_phy_tx_valid]
eco_wire ${group}_inv_0/Y $gated
eco_wire $buffer_pin $gated
