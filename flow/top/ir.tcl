# ============================================================================
# ir.tcl : static IR-drop estimate of the top grid
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/3_place.odb
set block [ord::get_db_block]

read_flow_sdc
set_flow_parasitics
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------

# The SRAM figures are the specification's. A partition draws what its own
# run reports, passed in milliwatts until its power views exist.
set macro_mw [dict create \
    fakeregfile_128x64 3.0 \
    fakeram_256x64     1.5 \
    port_west          $::env(SAPONITE_PARTITION_MW) \
    port_south         $::env(SAPONITE_PARTITION_MW)]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# The mesh is fed over its M9 straps, the top's supply pins
set reports $::env(STAGE_DIR)/reports
report_power > $reports/3_place_power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $reports/3_place_ir_$net.csv
}
