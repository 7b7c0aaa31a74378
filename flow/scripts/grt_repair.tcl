# ============================================================
# grt_repair.tcl
# Hold repair on global-route parasitics, scan links last
# ============================================================

unset_path_exceptions -hold -from [all_clocks]
unset_path_exceptions -hold -from [all_inputs]
if {[env_var_exists_and_non_empty SIC_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(SIC_HOLD_CELLS)]
}
estimate_parasitics -global_routing

global_route -start_incremental
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SIC_SCAN_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing

if {[env_var_exists_and_non_empty SIC_HOLD_CELLS]} {
  set_dont_use [get_lib_cells $::env(SIC_HOLD_CELLS)]
}
source $::env(SIC_SCRIPTS)/slvt_cap.tcl

# The flow wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
