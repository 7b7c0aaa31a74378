# ============================================================
# post_place.tcl
# Supply connection of cells added during placement
# ============================================================

# The stock flow connects the supplies of buffers that placement adds only
# in its final report, so the placed database would carry floating pins.
global_connect
