# ============================================================
# handoff_read_timing.tcl
# Timing views of one level read back in OpenSTA
# ============================================================

# Either one model alone, or the netlist with the kit's libraries, the
# partitions' models under the top, one corner's parasitics and one mode's
# constraints.
foreach library $::env(SIC_LIBS) {
  read_liberty $library
}
puts "handoff_read: views"

set design $::env(SIC_DESIGN)

if {[info exists ::env(SIC_MODEL)]} {
  read_liberty $::env(SIC_MODEL)
  set library [file rootname [file tail $::env(SIC_MODEL)]]
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    error "handoff_read: $::env(SIC_MODEL) has no cell $design"
  }
  set bits [lmap pin [get_lib_pins -of_objects $cell] {if {[$pin is_bus]} continue; set pin}]
  puts "handoff_read: $library/$design has [llength $bits] signal pins"
  exit 0
}

foreach model $::env(SIC_BLOCK_MODELS) {
  read_liberty $model
}
read_verilog $::env(SIC_NETLIST)
link_design $design
read_spef $::env(SIC_SPEF)
read_sdc $::env(SIC_SDC)
report_parasitic_annotation
puts "handoff_read: $design with [llength [get_cells *]] cells, [file tail $::env(SIC_SPEF)] and [file tail $::env(SIC_SDC)]"
