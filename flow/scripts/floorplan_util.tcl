# ============================================================
# floorplan_util.tcl
# Queries and placement helpers for the floorplan scripts
# ============================================================

# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Snap down to a grid that starts at origin.
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------

# Bit order for a port name: the bus name, then the index as a number.
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name 0]
}

proc compare_ports {a b} {
  lassign [port_key $a] base_a index_a
  lassign [port_key $b] base_b index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$index_a - $index_b}]
}

# Port names that start with any of the prefixes, in bit order.
proc ports_with_prefix {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_ports $names]
}

# ------------------------------------------------------------
# Pin slots
# ------------------------------------------------------------

# Track grid of each pin layer (offset, pitch) and the pin's width.
set ::pin_tracks {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}

# Ranges {low high} along an edge that pins on a layer must avoid.
set ::pin_keepouts {}

proc slot_is_free {layer coord} {
  if {![dict exists $::pin_keepouts $layer]} {
    return 1
  }
  foreach range [dict get $::pin_keepouts $layer] {
    lassign $range low high
    if {$coord > $low && $coord < $high} {
      return 0
    }
  }
  return 1
}

# Free track positions on the layers between low and high, ordered along
# the edge.
proc pin_slots {layers low high} {
  set slots {}
  foreach layer $layers {
    lassign [dict get $::pin_tracks $layer] offset pitch width
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    set last [expr {int(floor(($high - $offset) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      set coord [expr {$offset + $track * $pitch}]
      if {[slot_is_free $layer $coord]} {
        lappend slots [list $coord $layer]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Place names in order along one edge between low and high, spread evenly
# over the free tracks of the layers. Returns the slots used.
proc place_edge_pins {names edge layers low high} {
  set count [llength $names]
  if {$count == 0} {
    return {}
  }
  set slots [pin_slots $layers $low $high]
  if {[llength $slots] < $count} {
    error "pins: $count pins need more than the [llength $slots] slots on $edge $layers from $low to $high"
  }
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set step [expr {double([llength $slots]) / $count}]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step)}]] coord layer
    set width [lindex [dict get $::pin_tracks $layer] 2]
    switch $edge {
      west  { set location [list $die_x0 $coord]; set size [list 0.24 $width] }
      east  { set location [list $die_x1 $coord]; set size [list 0.24 $width] }
      south { set location [list $coord $die_y0]; set size [list $width 0.24] }
      north { set location [list $coord $die_y1]; set size [list $width 0.24] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    lappend used [list $coord $layer]
  }
  return $used
}

# Place names on exactly the given slots (a mirror of another group).
proc place_pins_on_slots {names edge slots} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  foreach name $names slot $slots {
    lassign $slot coord layer
    set width [lindex [dict get $::pin_tracks $layer] 2]
    switch $edge {
      west  { set location [list $die_x0 $coord]; set size [list 0.24 $width] }
      east  { set location [list $die_x1 $coord]; set size [list 0.24 $width] }
      south { set location [list $coord $die_y0]; set size [list $width 0.24] }
      north { set location [list $coord $die_y1]; set size [list $width 0.24] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Ports that no rule has placed yet.
proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command compare_ports $names]
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# Macro instances of one master, by instance name.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Keep cells off the strip along a macro's pin edge, at most density
# percent, so that its pins keep room for wiring and hold buffers. The strip
# starts past the row halo and its end caps, which a blockage would leave
# outside every row.
proc pin_keepout {name side width density} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set gap [dbu [expr {$::env(MACRO_ROWS_HALO_X) + 0.216}]]
  set depth [dbu $width]
  switch $side {
    west { set x0 [expr {[$box xMin] - $gap - $depth}]; set x1 [expr {[$box xMin] - $gap}] }
    east { set x0 [expr {[$box xMax] + $gap}]; set x1 [expr {[$box xMax] + $gap + $depth}] }
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity $density
}

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------

# A one-bit scan bus is a plain port in the netlist.
proc scan_port {base index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "${base}\[$index\]"]
  if {$bterm eq "NULL" && $index == 0} {
    set bterm [$block findBTerm $base]
  }
  if {$bterm eq "NULL"} {
    error "no port ${base}\[$index\]"
  }
  return $bterm
}
