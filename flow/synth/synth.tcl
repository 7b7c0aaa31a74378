# ============================================================
# synth.tcl
# The flow's synthesis, with the multipliers mapped by a script of their own
# ============================================================

# booth.tcl moves each module's multipliers into a module marked
# sic_multipliers, whose full adders are kit cells. ABC sees those cells as
# boundaries and maps the partial products (registers to adders) and the
# final adder (adders to registers) as separate paths. With the flow's
# default script (&nf) the final adders came out as slow chains of majority
# gates; the flow's other script (abc_area.script, whose 'map' maps for
# delay with area recovery) gave log-depth final adders and a multiply-
# accumulate unit 18% smaller than release 1.0's with a better worst path
# (runs record, "Multiplier mapping"). The multiplier modules therefore take
# that script, and every other module keeps the flow's default, so that the
# rest of each level maps as in release 1.0.
#
# Yosys passes are Tcl commands here through 'yosys -import', which the
# flow's preamble runs after this procedure is defined and which skips a
# name that exists, so the flow's call of abc reaches this procedure.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "synth: ABC is called without a script"
  }
  set multiplier_args [lreplace $args $index [expr {$index + 1}] \
                         -script $::env(SCRIPTS_DIR)/abc_area.script]
  if {[llength [tee -q -s result.string select -list A:sic_multipliers]] == 0} {
    # A level without multipliers (the top) is mapped exactly as before.
    yosys abc {*}$args
  } else {
    yosys abc {*}$multiplier_args A:sic_multipliers
    yosys abc {*}$args A:sic_multipliers %n
  }
}
source $::env(SCRIPTS_DIR)/synth.tcl
