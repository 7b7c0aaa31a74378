# ============================================================
# port_balance.tcl
# Port registers' leaves balanced against their mean on the whole tree
# ============================================================

# port_skew.tcl judges each late leaf alone: a move stays when that leaf's
# own registers come nearer the mean. In the weight engine of release 1.1
# (cts-r17) it raised 31 levels, ten of them onto one level-3 net, whose
# driver stands 55 to 80 um from them; that net's far end then read 170 ps
# of slew, and the level-4 buffer that it still drove slowed until its three
# leaves, within the window when port_skew.tcl ran, read 57 to 58 ps after
# the mean at the end of the tree stage (placement estimates). Sign-off
# holds every port register within 50 ps of the mean.
#
# This step judges every change by the worst distance of any port register
# from the mean of them all. For the leaves furthest from the mean it tries,
# one change at a time: a late leaf driven from the net in front of its
# parent buffer; an early leaf driven from the output of the nearest tree
# buffer on its own net; and, on the net of a late leaf and on each net
# above it up to four levels, a copy of the net's driver at the centre of
# the loads further than SIC_PORT_BALANCE_REACH um from it, which then
# drives them. A change stays when the worst distance
# falls by SIC_PORT_BALANCE_GAIN ps or more and the worst setup slack
# (placement estimates) stays at or above the lower of its value before the
# step and -SIC_PORT_BALANCE_SETUP ps; otherwise it is undone. The step
# ends when the worst distance is within SIC_PORT_BALANCE_TARGET ps, when no
# change of the SIC_PORT_BALANCE_TRIES furthest leaves helps, or after
# SIC_PORT_BALANCE_STEPS kept changes.
#
# port_skew.tcl, sourced with no level to raise, defines the procedures
# that find the port registers and read their arrivals, and reports them.
set port_balance_levels $::env(SIC_PORT_SKEW_LEVELS)
set ::env(SIC_PORT_SKEW_LEVELS) 0
source $::env(SIC_SCRIPTS)/port_skew.tcl
set ::env(SIC_PORT_SKEW_LEVELS) $port_balance_levels

# ORFS sources a hook inside a procedure, so the procedures below read the
# database and the settings themselves.
set target $::env(SIC_PORT_BALANCE_TARGET)
set gain $::env(SIC_PORT_BALANCE_GAIN)

estimate_parasitics -placement
set pins [sic_port_register_pins]
if {[llength $pins] == 0} {
  error "port_balance: no register on a port path"
}

# Worst distance of a port register from the mean, and the leaves by their
# distance, furthest first: {distance leaf-instance-name} pairs
proc port_balance_state {pins} {
  set mean [sic_port_mean $pins]
  set leaves [dict create]
  foreach pin $pins {
    set driver [sic_net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [expr {[get_property $pin arrival_max_rise] - $mean}]
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || abs($distance) > abs([dict get $leaves $leaf])} {
      dict set leaves $leaf $distance
    }
  }
  set worst 0.0
  set order {}
  dict for {leaf distance} $leaves {
    set worst [expr {max($worst, abs($distance))}]
    lappend order [list [expr {abs($distance)}] $distance $leaf]
  }
  set order [lmap entry [lsort -real -decreasing -index 0 $order] {lrange $entry 1 2}]
  return [list $worst $mean $order]
}

proc port_balance_is_buffer {inst} {
  return [expr {[string match "BUF*" [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

proc port_balance_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Candidate changes for one leaf: each a list of {description do undo}
proc port_balance_candidates {leaf distance} {
  set block [ord::get_db_block]
  set reach [expr {round($::env(SIC_PORT_BALANCE_REACH) * 1000)}]
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || ![port_balance_is_buffer $inst]} {
    return {}
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [sic_net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set candidates {}
  if {$distance > 0} {
    # One level up
    if {[port_balance_is_buffer [$driver getInst]]} {
      set up [[[$driver getInst] findITerm A] getNet]
      lappend candidates [list "$leaf driven from [$up getName]" \
                            [list port_balance_reconnect $input $up] [list port_balance_reconnect $input $net]]
    }
    # On the leaf's own net and on each net above it up to the root, a copy
    # of the net's driver at the centre of its loads that stand further than
    # the reach from it, which then drives them
    set path_net $net
    for {set level 0} {$level < 4 && $path_net ne "NULL"} {incr level} {
      set path_driver [sic_net_driver $path_net]
      if {$path_driver eq "NULL" || ![port_balance_is_buffer [$path_driver getInst]]} {
        break
      }
      lassign [[$path_driver getInst] getLocation] dx dy
      set far {}
      set sx 0
      set sy 0
      foreach iterm [$path_net getITerms] {
        if {$iterm eq $path_driver} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
          lappend far $iterm
          incr sx $x
          incr sy $y
        }
      }
      if {[llength $far] >= 1} {
        set cx [expr {$sx / [llength $far]}]
        set cy [expr {$sy / [llength $far]}]
        lappend candidates [list "[llength $far] far loads of [$path_net getName] driven from a copy of [[$path_driver getInst] getName] at ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}])" \
                              [list port_balance_copy $path_driver $path_net $far $cx $cy] [list port_balance_uncopy $path_net $far]]
      }
      set path_net [[[$path_driver getInst] findITerm A] getNet]
    }
  } else {
    # The nearest tree buffer on the leaf's own net, one level down
    lassign [$inst getLocation] lx ly
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$iterm eq $driver || $other eq $inst || ![port_balance_is_buffer $other]} {
        continue
      }
      lassign [$other getLocation] x y
      set d [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best ne ""} {
      set down [[$best findITerm Y] getNet]
      lappend candidates [list "$leaf driven from [$down getName]" \
                            [list port_balance_reconnect $input $down] [list port_balance_reconnect $input $net]]
    }
  }
  return $candidates
}

set ::port_balance_copies 0
proc port_balance_copy {driver net far cx cy} {
  set block [ord::get_db_block]
  set master [[$driver getInst] getMaster]
  set name "clkbuf_port_balance_$::port_balance_copies"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "clknet_port_balance_$::port_balance_copies"]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$inst findITerm Y] connect $new_net
  foreach iterm $far {
    port_balance_reconnect $iterm $new_net
  }
  set ::port_balance_last [list $inst $new_net]
}
proc port_balance_uncopy {net far} {
  lassign $::port_balance_last inst new_net
  foreach iterm $far {
    port_balance_reconnect $iterm $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
}

lassign [port_balance_state $pins] worst mean order
set setup [sta::worst_slack -max]
set setup_floor [expr {-$::env(SIC_PORT_BALANCE_SETUP)}]
puts [format "port_balance: %d port registers, mean %.1f ps, worst %.1f ps from it; setup %.1f ps" [llength $pins] $mean $worst $setup]
set kept 0
while {$worst > $target && $kept < $::env(SIC_PORT_BALANCE_STEPS)} {
  set improved 0
  foreach entry [lrange $order 0 [expr {$::env(SIC_PORT_BALANCE_TRIES) - 1}]] {
    lassign $entry distance leaf
    foreach candidate [port_balance_candidates $leaf $distance] {
      lassign $candidate description do undo
      {*}$do
      estimate_parasitics -placement
      lassign [port_balance_state $pins] new_worst new_mean new_order
      set new_setup [sta::worst_slack -max]
      if {$new_worst <= $worst - $gain && $new_setup >= min($setup, $setup_floor)} {
        if {[string match "*copy of*" $description]} {
          incr ::port_balance_copies
        }
        puts [format "port_balance: %s: worst %.1f ps (before %.1f), mean %.1f ps, setup %.1f ps" $description $new_worst $worst $new_mean $new_setup]
        set worst $new_worst
        set setup [expr {min($setup, $new_setup)}]
        set mean $new_mean
        set order $new_order
        set improved 1
        incr kept
        break
      }
      {*}$undo
      estimate_parasitics -placement
    }
    if {$improved} {
      break
    }
  }
  if {!$improved} {
    break
  }
}
if {$::port_balance_copies > 0} {
  global_connect
}
puts [format "port_balance: %d changes kept, %d driver copies, worst %.1f ps from the mean %.1f ps" \
        $kept $::port_balance_copies $worst $mean]
