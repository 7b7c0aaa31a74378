# ============================================================
# eco.tcl
# Timing and slew repair on the routed and extracted database
# ============================================================

# The last setup and slew misses of a routed level are mended here, on the
# final database and its own extracted parasitics, without a new global
# routing or detailed routing of the whole level. Cells that repair leaves
# alone stay where they are; only new and resized cells are legalised, and
# only the nets whose pins were added, removed, resized or moved lose their
# wires and are routed again. The result stands in for the routed database
# of the flow, so the final stage then fills, extracts and streams it as
# before. A level with nothing to mend is written back unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIC_DB)
# Fillers go before the parasitics are read, since removing cells later
# would leave the estimator with nets to update that repair refuses.
remove_fillers
set block [ord::get_db_block]

# ------------------------------------------------------------
# State before repair
# ------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] " "]
}

array set master_before {}
array set place_before {}
array set status_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set place_before($name) [$inst getLocation]
  set status_before($name) [$inst getPlacementStatus]
}
array set signature_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set signature_before([$net getName]) [net_signature $net]
}

# ------------------------------------------------------------
# Clock leaf copies
# ------------------------------------------------------------

# eco_clock.tcl has named, from the extracted slow corner, the register
# clock pins that a copy of their leaf buffer is to take over. The copies
# are made here, before any parasitics are read; each stands at the centre
# of its pins, is legalised with the other new cells, and both leaf nets
# are routed again.
if {![file exists $::env(SIC_ECO_CLOCK)]} {
  error "eco: no clock leaf list $::env(SIC_ECO_CLOCK)"
}
set channel [open $::env(SIC_ECO_CLOCK) r]
set splits 0
set split_index 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name worst pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no clock leaf $name"
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  incr splits
  # A second round reads the first round's copies, so each copy takes the
  # first index whose names are free.
  incr split_index
  while {[$block findInst "eco_clock_split_$split_index"] ne "NULL"
         || [$block findNet "eco_clock_split_net_$split_index"] ne "NULL"} {
    incr split_index
  }
  set copy [odb::dbInst_create $block $master "eco_clock_split_$split_index"]
  set copy_net [odb::dbNet_create $block "eco_clock_split_net_$split_index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the clock pin $pin"
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {[$iterm getNet] ne $net} {
      error "eco: the clock pin $pin is not on $name"
    }
    $iterm disconnect
    $iterm connect $copy_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  puts [format "eco: clock leaf %s at %s ps: %d pins to a copy of %s at (%.1f, %.1f) um" \
    $name $worst [llength $pins] [$buffer getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
close $channel
puts "eco: $splits clock leaves split"

set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
source $::env(SIC_SCRIPTS)/set_rc.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]

# Nets that repair touches are estimated from placement; every other net
# keeps its extracted parasitics at both corners.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SIC_SPEF)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set out $::env(SIC_OUT)

proc eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

lassign [eco_figures "before"] setup hold slew cap
if {$setup >= $::env(SIC_ECO_SETUP) && $hold >= 0 && $slew == 0 && $cap == 0 && $splits == 0} {
  puts "eco: nothing to mend"
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $out
  exit 0
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Repair runs with the global router attached, so that the nets it creates
# get guides: nets made before the router starts got none and stayed open
# (2 nets in the bank's first ECO, seen by sign-off's LVS). The router's
# record of the detailed wires cannot follow a buffer removal, which merges
# two nets (GRT-0703), so repair removes no buffer. The routing layers and
# their adjustments stand in the database since the floorplan.
global_route -start_incremental

# A level's own step ahead of repair (the top's partition clock alignment)
if {[env_var_exists_and_non_empty SIC_ECO_PRE_TCL]} {
  source $::env(SIC_ECO_PRE_TCL)
}
#
# Repair estimates the nets it judges by their Steiner trees, so it finds
# fewer slew misses than the extracted parasitics give (15 nets for 60 pin
# misses on the weight engine after routing). It runs with a margin, and
# the drivers of the pins that still miss are then taken to the strongest
# cell of the same function and threshold flavour.
repair_design -slew_margin $::env(SIC_ECO_SLEW_MARGIN)
repair_design -slew_margin $::env(SIC_ECO_SLEW_MARGIN)

proc slew_missing_drivers {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers {}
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
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return [dict values $drivers]
}

# The equivalents that the resizer may use, of the cell's own flavour; the
# largest is the strongest of the kit's drive steps.
proc strongest_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {_(L|R|SL)$} $master -> flavour]} {
    return ""
  }
  with_output_to_variable text {
    report_equiv_cells [get_lib_cells */$master]
  }
  set best ""
  set best_area 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+_ASAP7_75t_\S+)\s+([\d.]+)} $line -> name area]
        && [string match "*_ASAP7_75t_$flavour" $name] && $area > $best_area} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

foreach round {1 2} {
  set upsized 0
  foreach cell [slew_missing_drivers] {
    set twin [strongest_twin $cell]
    if {$twin ne "" && $twin ne [get_property $cell ref_name]} {
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr upsized
    }
  }
  puts "eco: slew round $round: $upsized drivers upsized, [sta::max_slew_violation_count] slew misses left"
}

repair_timing -setup -setup_margin $::env(SIC_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
if {[env_var_exists_and_non_empty SIC_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(SIC_HOLD_CELLS)]
}
repair_timing -hold -hold_margin $::env(SIC_ECO_HOLD_MARGIN) -verbose
if {[env_var_exists_and_non_empty SIC_HOLD_CELLS]} {
  set_dont_use [get_lib_cells $::env(SIC_HOLD_CELLS)]
}
source $::env(SIC_SCRIPTS)/slvt_cap.tcl

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------

# A swap between threshold flavours of one cell keeps its footprint and pin
# shapes, so its wires stay; a flop on the clock tree keeps its leaf net.
proc same_footprint {old new} {
  regsub {_(L|R|SL)$} $old {} old_base
  regsub {_(L|R|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}

proc mark_nets {inst with_clocks} {
  upvar dirty dirty
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($with_clocks || [$net getSigType] ne "CLOCK")} {
      set dirty([$net getName]) $net
    }
  }
}

set changed_insts 0
set changed {}
array set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)]
      && [same_footprint $master_before($name) [[$inst getMaster] getName]]
      && $place_before($name) eq [$inst getLocation]} {
    continue
  }
  incr changed_insts
  lappend changed $inst
  mark_nets $inst 1
}

# The router once stopped on an untouched flop's pin without an access
# point (DRT-1231). The signal nets of every cell that abuts a changed one
# in its row are routed again too, and so are those of the cells whose pins
# an earlier attempt named in SIC_ECO_NO_ACCESS, with their neighbours.
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set pinned {}
if {[env_var_exists_and_non_empty SIC_ECO_NO_ACCESS] && [file exists $::env(SIC_ECO_NO_ACCESS)]} {
  set channel [open $::env(SIC_ECO_NO_ACCESS) r]
  foreach pin [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin named without access"
    }
    lappend pinned $inst
    mark_nets $inst 0
  }
  close $channel
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbours 0
foreach inst [concat $changed $pinned] {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max other
    if {$other ne $inst && $x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
      mark_nets $other 0
      incr neighbours
    }
  }
}
puts "eco: $neighbours neighbours of changed or named cells routed again"
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature_before($name)] || $signature_before($name) ne [net_signature $net]} {
    set dirty($name) $net
    incr changed_nets
  }
}
# Detailed routing cuts a wire where it crosses the edge of a worker box,
# which lies on a gcell line, and one of the two pieces ends there without
# extension. The incremental route below lays its boxes on the same lines
# as the original route did. A worker that finds such a cut end on a pin
# takes it for a contact of that pin, and when none of the pin's access
# points lies inside that worker the router stops with DRT-1231. Kept nets
# with a cut end on one of their own pins are therefore routed again.
set grid [$block getGCellGrid]
array set ::eco_gcell_x {}
foreach x [$grid getGridX] {
  set ::eco_gcell_x($x) 1
}
array set ::eco_gcell_y {}
foreach y [$grid getGridY] {
  set ::eco_gcell_y($y) 1
}
set ::eco_decoder [odb::dbWireDecoder]

proc cut_end_on_pin {net} {
  $::eco_decoder begin [$net getWire]
  set ends {}
  while {1} {
    set op [$::eco_decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$::eco_decoder getPoint_ext] x y ext
    if {$ext == 0 && ([info exists ::eco_gcell_x($x)] || [info exists ::eco_gcell_y($y)])} {
      lappend ends [list [[$::eco_decoder getLayer] getName] $x $y]
    }
  }
  if {[llength $ends] == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      foreach end $ends {
        lassign $end end_layer x y
        if {$end_layer eq [$layer getName]
            && $x >= [$rect xMin] && $x <= [$rect xMax]
            && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return ""
}

set cut_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists dirty([$net getName])] || [$net getWire] eq "NULL"} {
    continue
  }
  set pin [cut_end_on_pin $net]
  if {$pin ne ""} {
    set dirty([$net getName]) $net
    incr cut_nets
    puts "eco: cut wire end on $pin, [$net getName] routed again"
  }
}
puts "eco: $cut_nets kept nets with a cut wire end on a pin"

set destroyed 0
foreach name [lsort [array names dirty]] {
  set wire [$dirty($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts "eco: routed again: $name ([$dirty($name) getSigType])"
}
puts "eco: $changed_insts cells new, resized or moved; $changed_nets nets with other pins; $destroyed wires removed"

# With SIC_ECO_REROUTE set to "all", every other net loses its wires too
# and keeps its guides, so that detailed routing builds the whole level
# again on the guides of the global route. The incremental routing of the
# bank stopped twice on registers' scan-enable pins without access points,
# 10 um and more from any changed cell and on nets that the ECO had not
# touched (DRT-1231 on u_engine/g_entry[29].value_q[8] and, after those
# nets were routed again, on u_engine/den_ready, eco-b3). Only the marked
# nets are routed again globally.
if {[env_var_exists_and_non_empty SIC_ECO_REROUTE] && $::env(SIC_ECO_REROUTE) eq "all"} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists dirty([$net getName])]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr kept
    }
  }
  puts "eco: the wires of $kept other nets removed, their guides kept"
} elseif {[env_var_exists_and_non_empty SIC_ECO_REROUTE] && $::env(SIC_ECO_REROUTE) ne "changed"} {
  error "eco: SIC_ECO_REROUTE is $::env(SIC_ECO_REROUTE), not changed or all"
}

# Each net without wires is marked for the global router by taking one of
# its pins off and back on, since a net whose pins stand where they stood
# keeps its old guides.
foreach name [array names dirty] {
  set net $dirty($name)
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
eco_figures "after repair, before routing"

# ------------------------------------------------------------
# Routing, fill and supplies
# ------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/eco_drc.rpt r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "eco: detailed routing leaves $markers markers"
if {$markers > 0} {
  error "eco: detailed routing leaves $markers markers"
}

# The router reports no open net, so every net with two or more pins must
# have wires and guides now.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2 || [$net isConnectedByAbutment]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
puts "eco: every net with two or more pins has wires"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out
puts "eco: written $out"
