# ============================================================
# sic_weight_shift.sdc
# Weight engine partition, scan shift mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------
# Ports and derates
# ------------------------------------------------------------

source constraints/sic_common.sdc
source constraints/sic_weight_budgets.sdc
source constraints/sic_weight_scan.sdc
