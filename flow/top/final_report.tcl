# ============================================================================
# final_report.tcl : parasitics and timing of the final top
# ============================================================================

source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(STAGE_DIR)/6_final.odb
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_routed_timing $stage_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

source $::env(FLOW_DIR)/top/report.tcl
write_stage_summary 6_final final_report "routed, filled and extracted" {slow fast} \
    [list [format "router markers %8d" [router_markers $reports]]]
