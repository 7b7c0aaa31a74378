# ============================================================
# eco_slew_weight.tcl
# Full adder nets over the slew limit, buffered at their driver
# ============================================================

# The weight engine's multipliers map to the kit's full adder, which comes
# in one drive strength. Where placement left a product's adders on both
# sides of the central SRAM pair, an adder drives a wire around the SRAMs:
# in eco-w4, sic_fa_35's sum at (69, 61) um fed sic_fa_33 at (117, 60) um
# over 14.9 fF of wire, 616 ps at SS against the 320 ps limit. Repair judges
# such a net by its Steiner tree and leaves it, and the adder has no
# stronger twin. Each net whose extracted slew misses and whose driver is
# one of SIC_ECO_SLEW_DRIVERS gets a buffer beside the driver that takes
# all of its loads. Sourced by the ECO ahead of its repair, with the
# extracted parasitics read.
set cell [lindex [get_lib_cells $::env(SIC_ECO_SLEW_BUFFER)] 0]
if {$cell eq ""} {
  error "eco_slew_weight: no cell $::env(SIC_ECO_SLEW_BUFFER)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

with_output_to_variable text {
  report_check_types -max_slew -violators
}
set nets [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set master [get_property [get_cells -of_objects $drivers] ref_name]
  set match 0
  foreach pattern $::env(SIC_ECO_SLEW_DRIVERS) {
    if {[string match $pattern $master]} {
      set match 1
    }
  }
  if {$match} {
    dict set nets [get_full_name $net] [list $net $drivers]
  }
}

set buffered 0
dict for {name entry} $nets {
  lassign $entry net driver
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew
  incr buffered
  puts [format "eco_slew_weight: %s, %d loads, buffered beside its driver at (%.1f, %.1f) um" \
          $name [llength $loads] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco_slew_weight: $buffered nets buffered"
