# ============================================================
# place_repair.tcl
# Setup repair after placement buffering
# ============================================================

estimate_parasitics -placement
repair_timing_helper -setup

source $::env(SIC_SCRIPTS)/slvt_cap.tcl
