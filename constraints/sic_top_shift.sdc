# ============================================================
# sic_top_shift.sdc
# Top level, scan shift mode
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

# The APB clock is asynchronous to the core clock; the crossings are
# bounded below, with the synchronizers' reasons.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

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
source constraints/sic_top_budgets.sdc
source constraints/sic_top_scan.sdc
