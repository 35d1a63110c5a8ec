# ============================================================================
# extract.tcl : parasitics of a routed level
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# A session of its own, because extraction drops the router's patches from
# the database that it reads
set name [expr {[info exists ::env(EXTRACT_NAME)] ? $::env(EXTRACT_NAME) : "5_route"}]
read_db $::env(STAGE_DIR)/$name.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$name.spef
