# ============================================================
# place_repair.tcl
# Setup repair after placement buffering
# ============================================================

estimate_parasitics -placement
repair_timing_helper -setup
