# ============================================================
# sic_weight_scan.sdc
# Weight engine scan and test ports
# ============================================================

# ------------------------------------------------------------
# Scan ports on clk
# ------------------------------------------------------------

set scan_delay   500
set scan_inputs  [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
set outside      [at_mean_arrival clk]

set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0           $scan_outputs
