# ============================================================
# sic_weight_func.sdc
# Weight engine partition, functional mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# The flow leaves both test inputs free, so that shift paths get hold repair.
if {![info exists ::env(SIC_FLOW)]} {
  # Functional mode: scan mux on the data input, clock gates by enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------
# Ports and derates
# ------------------------------------------------------------

source constraints/sic_common.sdc
source constraints/sic_weight_budgets.sdc
source constraints/sic_weight_scan.sdc
