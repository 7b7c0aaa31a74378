# ============================================================
# handoff_model.tcl
# Timing model of one level at one corner
# ============================================================

# One corner a session, since with several loaded every corner's model gets
# the slow clock-to-output. The SDC is read without port drivers, which the
# model would count into every arc, and with the test inputs free, so that
# every arc stands in the model, as for the partitions' abstracts.
foreach library $::env(SIC_LIBS) {
  read_liberty $library
}
read_db $::env(SIC_DB)

set ::sic_abstract 1
set ::clock_tree_built 1
source $::env(SIC_SCRIPTS)/set_rc.tcl
read_spef $::env(SIC_SPEF)
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set block  [ord::get_db_block]
set design [$block getName]
write_timing_model -library_name ${design}_$::env(SIC_CORNER) $::env(SIC_OUT).tool

set channel [open $::env(SIC_OUT).tool]
set model [read $channel]
close $channel

# ------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------

# The writer gives the supply ports as signal inputs without timing. They
# become supply pins at the corner's voltage, as the abstract has them.
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $model -> voltage]} {
  error "handoff_model: no nominal voltage in the written model"
}
set voltages {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg_pin "    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}\n"
  if {[string first $pin $model] < 0} {
    error "handoff_model: supply port $name is not in the written model as expected"
  }
  set model [string map [list $pin $pg_pin] $model]
  append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {\n  nom_voltage +: [0-9.]+;\n} $model "&$voltages" model

set channel [open $::env(SIC_OUT) w]
puts $channel "/* $::env(SIC_HEADER) */"
puts -nonewline $channel $model
close $channel
file delete $::env(SIC_OUT).tool
