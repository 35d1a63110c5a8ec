# ============================================================================
# final_report.tcl : parasitics and timing of the final database
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DIR)/6_final.odb
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF. It
# is read again after the SDC, whose set_load is timed wrongly until then.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef

foreach corner {slow fast} { read_spef -corner $corner $stage_dir/6_final.spef }
set ::clock_tree_built 1
read_flow_sdc
foreach corner {slow fast} { read_spef -corner $corner $stage_dir/6_final.spef }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# Router markers of the last detailed route, one "violation type" line each
set markers 0
foreach report [glob -nocomplain $reports/5_route_drc.rpt $reports/6_eco_drc.rpt] {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

source $::env(FLOW_DIR)/port/report.tcl
write_stage_summary 6_final final_report "routed, filled and extracted" {slow fast} \
    [list [format "router markers %8d" $markers]]
