# ============================================================
# handoff_abstract.tcl
# Abstract LEF of one level for the hand-off
# ============================================================

read_db $::env(SIC_DB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set design [$block getName]
set dbu    [$tech getDbUnitsPerMicron]

set signal_layer  [$tech findLayer $::env(SIC_SIGNAL_LAYER)]
set supply_layers $::env(SIC_SUPPLY_LAYERS)

proc microns {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect {box} {
  return "RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# ------------------------------------------------------------
# Signal routing within the obstructed layers
# ------------------------------------------------------------

set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
}
if {$highest > [$signal_layer getRoutingLevel]} {
  error "handoff_abstract: $design routes signals on routing level $highest, above [$signal_layer getName]"
}
puts "handoff_abstract: signal routing of $design reaches level $highest, obstructed up to [$signal_layer getName]"

# ------------------------------------------------------------
# Tool abstract
# ------------------------------------------------------------

# The signal pins are taken as the tool writes them. Its obstructions
# follow the occupied area of each layer, which leaves strips of the
# outline open and covers the supply layers above the signal routing, so
# they are written again below, as are the supply pins.
set tool_lef $::env(SIC_OUT).tool
write_abstract_lef -bloat_occupied_layers $tool_lef

set channel [open $tool_lef]
set lines [split [read $channel] "\n"]
close $channel

set head {}
set pins [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin [list $line]
  } elseif {$pin ne ""} {
    dict lappend pins $pin $line
    if {$line eq "  END $pin"} {
      set pin ""
    }
  } elseif {[string match "  OBS*" $line]} {
    break
  } elseif {[dict size $pins] == 0} {
    lappend head $line
  }
}

# ------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------

set body {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  if {![dict exists $pins $name] || ![string match "*LAYER *" [dict get $pins $name]]} {
    error "handoff_abstract: the tool's abstract has no shape for pin $name"
  }
  lappend body {*}[dict get $pins $name]
}

# ------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------

# Each supply pin holds every strap of its net on the supply pin layers.
if {[llength $supplies] == 0} {
  error "handoff_abstract: $design has no supply port"
}
foreach bterm $supplies {
  set name [$bterm getName]
  set net  [$bterm getNet]
  set tool_text [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
  lappend body "  PIN $name" "    DIRECTION INOUT ;" "    USE [$bterm getSigType] ;" "    PORT"
  foreach layer_name $supply_layers {
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend straps "        [rect $box]"
        }
      }
    }
    if {[llength $straps] == 0} {
      error "handoff_abstract: $name has no strap on $layer_name"
    }
    set missing 0
    foreach strap $straps {
      if {[lsearch -exact $tool_text $strap] < 0} {
        incr missing
      }
    }
    puts "handoff_abstract: $name on $layer_name, [llength $straps] straps, $missing of them missing from the tool's pin"
    lappend body "      LAYER $layer_name ;" {*}$straps
  }
  lappend body "    END" "  END $name"
}

# ------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------

# The whole outline on every routing layer from M1 up to the level's top
# signal layer, over the pins as well
set die [$block getDieArea]
lappend body "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$signal_layer getRoutingLevel]} {
    lappend body "    LAYER [$layer getName] ;" "     [rect $die]"
  }
}
lappend body "  END" "END $design" "END LIBRARY"

set channel [open $::env(SIC_OUT) w]
puts $channel "# $::env(SIC_HEADER)"
puts $channel [join [concat $head $body] "\n"]
close $channel
file delete $tool_lef
