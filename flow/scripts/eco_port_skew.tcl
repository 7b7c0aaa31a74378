# ============================================================
# eco_port_skew.tcl
# Late port leaves fed past their longest tree wire, on the routed layout
# ============================================================

# The tree stage judges the clock wires by placement estimates. In the
# weight engine of cts-r20 the wire from clkbuf_3_4_0_clk_regs at
# (68.0, 39.4) to the level-4 buffer of the output queue's nine leaves at
# (127.7, 4.3), 95 um away, read 28 ps estimated and 70 ps extracted, and
# that buffer, with the slower edge, took 63 ps where 50 ps were estimated.
# The routed layout (route-r12) then had those leaves' port registers 80 to
# 83 ps after the port registers' mean, against sign-off's 50 ps.
#
# This step reads the routed database with its extracted slow corner, as
# eco_clock.tcl does, after it. For each leaf whose port registers arrive
# more than SIC_ECO_PORT_LATE ps after the mean, it takes the net on the
# leaf's path to the root, up to four levels, whose wire from its driver to
# the path's load takes longest, if that is SIC_ECO_PORT_WIRE ps or more.
# The loads of that net further than SIC_ECO_PORT_REACH um from its driver
# are added to the ECO's list of clock copies (SIC_OUT, eco_clock.tcl's
# format): the ECO then gives them a copy of the net's driver at their
# centre, fed from the driver's own input, before it reads any parasitics,
# so that the long wire carries one load. Each net gets one copy. The ECO
# legalises the copies and routes their nets and the nets that they left
# again; sign-off reads the result.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIC_DB)
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
source $::env(SIC_SCRIPTS)/set_rc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SIC_SPEF)
source $::env(SIC_SCRIPTS)/clock_util.tcl


# The port registers as port_skew.tcl finds them. That script is not
# sourced here, since it estimates every net's parasitics from placement,
# which would replace the extracted ones that this step reads.
proc eco_port_register_pins {} {
  set held [get_ports -quiet {scan_en test_mode}]
  if {[llength $held] > 0} {
    set_case_analysis 0 $held
  }
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {}] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    dict set found [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}] 1
  }
  if {[llength $held] > 0} {
    unset_case_analysis $held
  }
  set pins {}
  foreach name [dict keys $found] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} {
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_port_skew_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc eco_port_skew_is_buffer {inst} {
  return [expr {[string match "BUF*" [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

set eco_port_block [ord::get_db_block]
set eco_port_reach [expr {round($::env(SIC_ECO_PORT_REACH) * [$eco_port_block getDbUnitsPerMicron])}]
set eco_port_pins [eco_port_register_pins]
if {[llength $eco_port_pins] == 0} {
  error "eco_port_skew: no register on a port path"
}
set eco_port_total 0.0
foreach pin $eco_port_pins {
  set eco_port_total [expr {$eco_port_total + [get_property $pin arrival_max_rise]}]
}
set eco_port_mean [expr {$eco_port_total / [llength $eco_port_pins]}]

# Late leaves, each with its latest port register
set eco_port_late [dict create]
foreach pin $eco_port_pins {
  set distance [expr {[get_property $pin arrival_max_rise] - $eco_port_mean}]
  if {$distance <= $::env(SIC_ECO_PORT_LATE)} {
    continue
  }
  set driver [sic_net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [[$driver getInst] getName]
  if {![dict exists $eco_port_late $leaf] || $distance > [dict get $eco_port_late $leaf]} {
    dict set eco_port_late $leaf $distance
  }
}
puts [format "eco_port_skew: %d port registers, mean %.1f ps, %d leaves over %.0f ps after it" \
        [llength $eco_port_pins] $eco_port_mean [dict size $eco_port_late] $::env(SIC_ECO_PORT_LATE)]

# The longest wire on each late leaf's path
set eco_port_nets [dict create]
set eco_port_worst [dict create]
dict for {leaf distance} $eco_port_late {
  set inst [$eco_port_block findInst $leaf]
  set load [$inst findITerm A]
  set best ""
  set best_wire 0.0
  for {set level 0} {$level < 4 && $load ne "NULL" && [$load getNet] ne "NULL"} {incr level} {
    set net [$load getNet]
    set driver [sic_net_driver $net]
    if {$driver eq "NULL" || ![eco_port_skew_is_buffer [$driver getInst]]} {
      break
    }
    set wire [expr {[eco_port_skew_arrival $load] - [eco_port_skew_arrival $driver]}]
    if {$wire > $best_wire} {
      set best $net
      set best_wire $wire
    }
    set load [[$driver getInst] findITerm A]
  }
  puts [format "eco_port_skew: %s %.1f ps after the mean, longest wire %.1f ps on %s" \
          $leaf $distance $best_wire [expr {$best eq "" ? "none" : [$best getName]}]]
  if {$best ne "" && $best_wire >= $::env(SIC_ECO_PORT_WIRE)} {
    dict set eco_port_nets [$best getName] $best
    if {![dict exists $eco_port_worst [$best getName]] || $distance > [dict get $eco_port_worst [$best getName]]} {
      dict set eco_port_worst [$best getName] $distance
    }
  }
}

set eco_port_copies 0
set channel [open $::env(SIC_OUT) a]
dict for {name net} $eco_port_nets {
  set driver [sic_net_driver $net]
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $eco_port_reach} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set worst [dict get $eco_port_worst $name]
  puts $channel [list $name [format %.1f $worst] $far]
  puts [format "eco_port_skew: %d loads of %s to a copy of %s: %s" \
          [llength $far] $name [[$driver getInst] getName] [join $far " "]]
  incr eco_port_copies
}
close $channel
puts "eco_port_skew: $eco_port_copies driver copies listed in $::env(SIC_OUT)"
