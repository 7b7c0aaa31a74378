# ============================================================
# slvt_cap.tcl
# SLVT share held under its limit after repair
# ============================================================

# Repair swaps a cell to SLVT wherever that gains slack, with no regard to
# the share. The SLVT cells with the most slack go back to their LVT twins,
# which have the same footprint and pins, until SLVT holds no more than
# SIC_SLVT_CAP percent of the standard cells. The cap stays below the limit
# of 25, since later repair adds cells of its own.
set cap $::env(SIC_SLVT_CAP)

set standard 0
set slvt_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend slvt_cells $cell
  }
}

set excess [expr {[llength $slvt_cells] - int(floor($cap / 100.0 * $standard))}]
puts [format "slvt_cap: %d of %d cells SLVT (%.1f%%), cap %s%%" \
  [llength $slvt_cells] $standard [expr {100.0 * [llength $slvt_cells] / max(1, $standard)}] $cap]

if {$excess > 0} {
  set ranked {}
  foreach cell $slvt_cells {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $cell]
  }

  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set cell [lindex $entry 1]
    set master [get_property $cell ref_name]
    set twin [get_lib_cells -quiet */[regsub {_SL$} $master _L]]
    if {[llength $twin] == 0} {
      continue
    }
    replace_cell $cell [lindex $twin 0]
    incr swapped
  }
  puts "slvt_cap: $swapped cells back to LVT, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
