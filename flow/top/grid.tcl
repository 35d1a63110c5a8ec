# ============================================================================
# grid.tcl : well taps and power grid of the top
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------

# Rows are cut 2.16 um around every macro, which also clears the plain
# channels between partitions. 25 um between taps keeps every cell within
# the kit's 30 um of a tap along both wells.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   2.16 \
    -halo_width_y   2.16

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------

# M1 and M2 follow the rails and reach M5 and M6 as in the ports. M7 runs
# over every partition and crosses its M6 straps, M8 and M9 form the mesh.
# The partitions draw most of the current, and at half these M7, M8 and M9
# pitches the placed estimate of ir.tcl dropped 3.5% against the top's 2.0%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's V6 arrays stand 34 nm apart where the rules want 45, and its V8
# arrays break the rules too, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------

# A partition's supply pins are its M6 straps, joined by the M7 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {port_west port_south} \
    -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# An SRAM's supply pins are M4 straps, crossed by dense M5 straps that join
# the core grid's M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $::env(STAGE_DIR)/2_grid.odb
