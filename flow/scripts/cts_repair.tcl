# ============================================================
# cts_repair.tcl
# SRAM taps and timing repair on the built tree
# ============================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
# Tree buffers that legalisation put far from their loads come back first,
# so that the taps and repair below see the tree as it will be routed.
source $::env(SIC_SCRIPTS)/clock_util.tcl
sic_clock_pull 15
estimate_parasitics -placement
source $::env(SIC_SCRIPTS)/port_skew.tcl

source $::env(SIC_SCRIPTS)/sram_taps.tcl
source $::env(SIC_SCRIPTS)/branch_balance.tcl
source $::env(SIC_SCRIPTS)/scan_restitch.tcl
estimate_parasitics -placement

# A scan link joins two flops of one leaf with 10 to 15 ps of hold slack at
# FF, so the stage's margin put a buffer on most links (2,290 of the bank's
# 2,966 hold buffers drove an SI pin). The links are repaired last, to
# SIC_SCAN_HOLD_MARGIN, and the ECO mends any that routing takes below zero.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing_helper
source $::env(SIC_SCRIPTS)/gate_skew.tcl
repair_timing_helper
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SIC_SCAN_HOLD_MARGIN) -verbose
source $::env(SIC_SCRIPTS)/slvt_cap.tcl
detailed_placement
check_placement -verbose
global_connect
