# ============================================================================
# grid.tcl : well taps and power grid of a port
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------

# 25 um between taps in the checkerboard keeps every cell within the kit's
# 30 um of a tap along both wells.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rails. M5 straps run vertically and M6 straps
# horizontally in both variants, so the top's vertical M7 straps cross the
# M6 straps of every port, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# M5 straps at half the platform's pitch keep the M1 and M2 rail runs short.
# With 20% activity on every net the placed port_west dropped 0.29% of VDD
# with them and 0.68% at 5.4 um, against the port's 1.0%.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

write_db $::env(STAGE_DIR)/2_grid.odb
