# ==============================================================================
# detail_place.tcl : legalization and placement reports
# ==============================================================================

source flow/common.tcl

read_db $::env(STAGE_IN)
pad_cells
read_libraries
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report [stage_report place_timing.rpt]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} >> $report

# Port paths
report_checks -path_delay max -from [all_inputs] -group_path_count 5 >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 5 >> $report

report_cell_usage -verbose -file [stage_report place_cells.rpt]
report_design_area

write_stage
write_def $::env(BUILD_DIR)/place.def
