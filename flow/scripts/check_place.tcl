# ============================================================
# check_place.tcl
# Constraint, macro and supply checks on a placed level
# ============================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set failures {}
set report {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "check_place: FAIL $message"
}

proc note {message} {
  upvar #0 report report
  lappend report $message
  puts "check_place: $message"
}

proc write_verdict {} {
  upvar #0 failures failures report report
  set out [open $::env(SIC_REPORT) a]
  foreach line $report {
    puts $out "$::env(SIC_MODE): $line"
  }
  foreach line $failures {
    puts $out "$::env(SIC_MODE): FAIL $line"
  }
  close $out
  if {[llength $failures] > 0} {
    error "check_place: [llength $failures] failures on $::env(DESIGN_NAME) in $::env(SIC_MODE)"
  }
  puts "check_place: $::env(DESIGN_NAME) passes in $::env(SIC_MODE)"
  exit 0
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIC_DB)
source $::env(SIC_SCRIPTS)/set_rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------
# Object queries that match nothing
# ------------------------------------------------------------

# Each pattern of an SDC query must match, since OpenSTA only warns.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::sic_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    foreach word $args {
      if {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    set found {}
    foreach pattern $patterns {
      set matched [::sic_original_COMMAND -quiet {*}$flags $pattern]
      if {[llength $matched] == 0} {
        fail "COMMAND $pattern matches nothing in $::sic_mode"
      }
      lappend found {*}$matched
    }
    return $found
  }]
}

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

# One mode a session, as in sign-off; the structural checks run with func.
unset -nocomplain ::env(SIC_FLOW)
set level $::env(DESIGN_NAME)

foreach mode $::env(SIC_MODE) {
  set ::sic_mode $mode
  set sdc constraints/${level}_${mode}.sdc
  if {[info exists ::env(SIC_CHECK_SDC)]} {
    set sdc $::env(SIC_CHECK_SDC)
  }
  read_sdc $sdc

  # Held-open clock gates
  # OpenSTA keeps only the falling arc of a clock gate with an enable held
  # at 1 (the test enable in shift), so the registers behind it read as
  # unclocked. The constant is released on that pin for this check, which
  # then times them through the open gate and excuses only the released
  # pins themselves.
  set held_open {}
  foreach gate [::sic_original_get_cells -quiet -hierarchical -filter is_clock_gate] {
    foreach pin [::sic_original_get_pins -quiet -of_objects $gate -filter "direction == input"] {
      if {![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
      }
    }
  }
  set released {}
  if {[llength $held_open] > 0} {
    suppress_message STA 1521
    set_logic_dc $held_open
    set released [lmap pin $held_open {get_full_name $pin}]
    set held_names [lsort -unique [lmap pin $held_open {get_property $pin lib_pin_name}]]
    note "[llength $held_open] clock gates held open ($held_names at 1) timed as open"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
  set setup_report [sta::redirect_string_end]
  # OpenSTA lists an endpoint that only unclocked inputs reach as
  # unconstrained, even where a set_max_delay bounds it. Such an endpoint
  # passes when the timer finds constrained paths to it, which only a path
  # delay can give there.
  set warning ""
  set bounded 0
  set unbounded {}
  foreach line [split $setup_report "\n"] {
    if {[regexp {Warning: There (?:is|are) ([0-9]+) (.*)\.} $line -> count what]} {
      set warning $what
      set listed($what) $count
      continue
    }
    if {[string match "unconstrained endpoint*" $warning] && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {$pin in $released} {
        incr listed($warning) -1
        continue
      }
      set endpoint [::sic_original_get_pins -quiet $pin]
      if {[llength $endpoint] == 0} {
        set endpoint [::sic_original_get_ports -quiet $pin]
      }
      if {[llength $endpoint] == 0} {
        lappend unbounded $pin
        continue
      }
      set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 100]
      set ends_bounded [expr {[llength $paths] > 0}]
      foreach path $paths {
        if {![string is double -strict [get_property $path slack]]} {
          set ends_bounded 0
        }
      }
      if {$ends_bounded} {
        incr bounded
      } else {
        lappend unbounded $pin
      }
    }
  }
  foreach what [array names listed] {
    set count $listed($what)
    if {$count == 0} {
      continue
    }
    if {[string match "unconstrained endpoint*" $what]} {
      if {[llength $unbounded] > 0 || $bounded != $count} {
        fail "$mode: [llength $unbounded] of $count $what without a bound: [lrange $unbounded 0 9]"
      } else {
        note "$mode: $count endpoints reached only from inputs bounded by set_max_delay"
      }
    } else {
      fail "$mode: $count $what"
    }
  }
  unset -nocomplain listed

  if {$mode eq "func"} {
    note "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    note "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -fields {fanout cap slew}
  }
}

if {$::env(SIC_MODE) ne "func"} {
  write_verdict
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
note "macros: [llength $macros] checked"

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# A database from global placement is not legalized yet.
if {[info exists ::env(SIC_LEGAL)] && !$::env(SIC_LEGAL)} {
  note "legality left to detailed placement"
} elseif {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins are unconnected"
}
# Cells of a global placement are not on their rows yet, so the grid's
# connectivity to them is judged only on a legal placement.
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
  } elseif {[info exists ::env(SIC_LEGAL)] && !$::env(SIC_LEGAL)} {
    note "supply net $net: grid connectivity left to detailed placement"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

write_verdict
