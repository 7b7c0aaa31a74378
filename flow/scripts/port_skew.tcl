# ============================================================
# port_skew.tcl
# Port registers brought within the skew window of their mean
# ============================================================

# Sign-off holds every register on a port path within 50 ps (5% of the
# period) of the mean clock arrival of those registers. In the weight
# engine of synth-m2 (route-r9) the output queue's 39 registers stood on
# five leaves at the south edge between two SRAMs, 57 to 60 ps after the
# mean at SS: the level-4 buffer that drives those leaves stands 60 um
# north-west of them, beyond two SRAMs, and the routed wire to them took
# 59.8 ps where the placement estimate read 34.6 ps. So the tree stage,
# which sees only estimates, read those registers 15.2 ps after the mean.
# A leaf whose port registers arrive more than SIC_PORT_SKEW_LATE ps after
# the mean is driven one level higher (from the net in front of its parent
# buffer), which takes the parent's delay out of its branch, up to
# SIC_PORT_SKEW_LEVELS levels. A move stays when the leaf's latest port
# register comes nearer the mean and none is more than SIC_PORT_SKEW_EARLY
# ps before it. In cts-r16 a rule that also wanted the leaf within
# SIC_PORT_SKEW_LATE after one level kept the queue's leaves where they
# were (11 to 19 ps late one level up), and route-r11 read them 79 to 101 ps
# after the mean.
source $::env(SIC_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]
set window $::env(SIC_PORT_SKEW_LATE)
set early_window $::env(SIC_PORT_SKEW_EARLY)

# Registers on port paths, with the test inputs held as in functional mode
proc sic_port_register_pins {} {
  set held [get_ports -quiet {scan_en test_mode}]
  if {[llength $held] > 0} {
    set_case_analysis 0 $held
  }
  set found [dict create]
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    dict set found [regsub {/[^/]+$} $name {}] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path startpoint]]
    dict set found [regsub {/[^/]+$} $name {}] 1
  }
  if {[llength $held] > 0} {
    unset_case_analysis $held
  }
  # Flops only: a clock gate's enable from a port is the gating check's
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

proc sic_port_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Port registers of one leaf net and their latest and earliest arrivals
proc sic_leaf_span {leaf_pins} {
  set late -1e9
  set early 1e9
  foreach pin $leaf_pins {
    set arrival [get_property $pin arrival_max_rise]
    set late [expr {max($late, $arrival)}]
    set early [expr {min($early, $arrival)}]
  }
  return [list $early $late]
}

estimate_parasitics -placement
set pins [sic_port_register_pins]
if {[llength $pins] == 0} {
  error "port_skew: no register on a port path"
}
set mean [sic_port_mean $pins]
lassign [sic_leaf_span $pins] early late
puts [format "port_skew: port registers from %.1f to %.1f ps about their mean" [expr {$early - $mean}] [expr {$late - $mean}]]

# Late port registers by the leaf buffer that drives them
set leaves [dict create]
foreach pin $pins {
  if {[get_property $pin arrival_max_rise] - $mean <= $window} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [sic_net_driver [$iterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  dict lappend leaves [[$driver getInst] getName] $pin
}
puts [format "port_skew: %d port registers, mean %.1f ps, %d leaves with registers over %.0f ps" \
        [llength $pins] $mean [dict size $leaves] $window]

set moved 0
foreach leaf [dict keys $leaves] {
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![string match "BUF*" [[$inst getMaster] getName]]} {
    puts "port_skew: $leaf is no tree buffer, left"
    continue
  }

  # Every port register on this leaf, late or not
  set leaf_pins {}
  foreach pin $pins {
    if {[[[sta::sta_to_db_pin $pin] getNet] getName] eq [[[$inst findITerm Y] getNet] getName]} {
      lappend leaf_pins $pin
    }
  }

  for {set level 0} {$level < $::env(SIC_PORT_SKEW_LEVELS)} {incr level} {
    lassign [sic_leaf_span $leaf_pins] early_before late_before
    if {$late_before - $mean <= $window} {
      break
    }
    set old_net [$input getNet]
    set parent [sic_net_driver $old_net]
    if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL" ||
        ![string match "BUF*" [[[$parent getInst] getMaster] getName]]} {
      puts "port_skew: $leaf has no parent buffer on [$old_net getName], left"
      break
    }
    set up_net [[[$parent getInst] findITerm A] getNet]
    $input disconnect
    $input connect $up_net
    estimate_parasitics -placement
    set new_mean [sic_port_mean $pins]
    lassign [sic_leaf_span $leaf_pins] early late
    if {$late - $new_mean < $late_before - $mean && $new_mean - $early <= $early_window} {
      incr moved
      puts [format "port_skew: %s now driven from %s, its port registers %.1f to %.1f ps after the mean (before %.1f to %.1f)" \
              $leaf [$up_net getName] [expr {$early - $new_mean}] [expr {$late - $new_mean}] \
              [expr {$early_before - $mean}] [expr {$late_before - $mean}]]
      set mean $new_mean
    } else {
      $input disconnect
      $input connect $old_net
      estimate_parasitics -placement
      puts [format "port_skew: %s left on %s (one level up its port registers read %.1f to %.1f ps from the mean)" \
              $leaf [$old_net getName] [expr {$early - $new_mean}] [expr {$late - $new_mean}]]
      break
    }
  }
}
puts [format "port_skew: %d levels raised, port register mean %.1f ps" $moved $mean]
