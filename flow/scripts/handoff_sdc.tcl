# ============================================================
# handoff_sdc.tcl
# Constraints of one mode written out on the final layout
# ============================================================

# The three corners stand in one session, so that each port budget counts
# from the register nearest the mean clock arrival at every corner, as
# at_mean_arrival picks it.
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach library $::env(SIC_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SIC_DB)

set ::clock_tree_built 1
source $::env(SIC_SCRIPTS)/set_rc.tcl
read_spef $::env(SIC_SPEF)
read_sdc $::env(SIC_SDC)

write_sdc -no_timestamp $::env(SIC_OUT)
