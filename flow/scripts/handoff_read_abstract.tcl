# ============================================================
# handoff_read_abstract.tcl
# Abstract and timing models of one level read back
# ============================================================

# The abstract and the level's models go into an empty design beside the
# kit's technology, as the chip reads them. Their pins must agree.
read_lef $::env(SIC_TECH_LEF)
puts "handoff_read: views"

set design $::env(SIC_DESIGN)
read_lef $::env(SIC_LEF)
foreach model $::env(SIC_MODELS) {
  read_liberty $model
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff_read: the abstract has no macro $design"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]

foreach model $::env(SIC_MODELS) {
  set library [file rootname [file tail $model]]
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    error "handoff_read: $model has no cell $design"
  }
  set model_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      lappend model_pins [get_property $pin name]
    }
  }
  set model_pins [lsort $model_pins]
  if {$model_pins ne $lef_pins} {
    set lef_only   [lmap pin $lef_pins {if {$pin in $model_pins} continue; set pin}]
    set model_only [lmap pin $model_pins {if {$pin in $lef_pins} continue; set pin}]
    error "handoff_read: pins of $model and the abstract differ: [lrange $lef_only 0 4] only in the abstract, [lrange $model_only 0 4] only in the model"
  }
  puts "handoff_read: $library/$design and the abstract agree on [llength $lef_pins] pins"
}
