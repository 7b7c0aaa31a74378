# ============================================================
# sic_common.sdc
# Port drive, port load and derates of every level
# ============================================================

# ------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------

# The views of a partition are written without a port driver, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::sic_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Clock arrival for port budgets
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
