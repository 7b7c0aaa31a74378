# ============================================================
# cts_repair_weight.tcl
# Tree-stage repair of the weight engine, with its port leaves balanced
# ============================================================

# The common repair (cts_repair.tcl) runs first. The weight engine's port
# registers are then balanced on the whole tree (port_balance.tcl), which
# moves their clock arrivals by up to tens of picoseconds, so setup and hold
# are repaired once more on the balanced tree, in the common repair's order:
# functional paths with the scan links held off, then the links to their
# own margin, the SLVT cap, and legalisation.
source $::env(SIC_SCRIPTS)/cts_repair.tcl
source $::env(SIC_SCRIPTS)/port_balance.tcl
detailed_placement
estimate_parasitics -placement

set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing_helper
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SIC_SCAN_HOLD_MARGIN) -verbose
source $::env(SIC_SCRIPTS)/slvt_cap.tcl
detailed_placement
check_placement -verbose
global_connect
