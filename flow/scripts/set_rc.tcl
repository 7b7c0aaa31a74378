# ============================================================
# set_rc.tcl
# Layer parasitics for placement and repair
# ============================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5, whose 19 ohm/um lies far below the platform's
# average of 51 for clock nets.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
