# ============================================================================
# extract.tcl : parasitics of a routed level
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# A session of its own, because extraction drops the router's patches from
# the database that it reads
read_db $::env(STAGE_DIR)/5_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_route.spef
