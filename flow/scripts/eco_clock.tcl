# ============================================================
# eco_clock.tcl
# Register clock pins over the clock slew bar on the routed database
# ============================================================

# Sign-off holds each register's clock pin to SIC_CLOCK_SLEW ps at the
# typical corner. The tree stage judges its leaves on placement estimates,
# which can read a leaf wire that detours round an SRAM at half its routed
# slew (the weight engine's u_update/combine_tap_q[3], route-r6: 39.6 ps
# estimated, 71.4 ps extracted at SS, 67.4 ps at sign-off's typical
# corner). This step reads the routed database with its extracted slow
# corner, takes each register clock pin over the bar less
# SIC_ECO_CLOCK_SLEW_MARGIN percent, and writes for each leaf that holds
# one the pins that a copy of its buffer is to take over: the pins that
# miss, or, where they are half the leaf or more, the half of the leaf's
# pins further from its buffer across the longer side of their extent.
# The ECO makes the copies before it reads any parasitics, since the
# estimator refuses nets that change after the extracted ones are read
# (EST-0104). One line a leaf: its net, its worst slew (ps), its pins.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIC_DB)
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
source $::env(SIC_SCRIPTS)/set_rc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SIC_SPEF)

set block [ord::get_db_block]
set target [expr {$::env(SIC_CLOCK_SLEW) * (100.0 - $::env(SIC_ECO_CLOCK_SLEW_MARGIN)) / 100.0}]

proc eco_clock_pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set misses [dict create]
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "SDF*" $master] && ![string match "DFF*" $master]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr registers
  set slew [eco_clock_pin_slew $iterm]
  if {$slew > $target} {
    dict lappend misses [$net getName] [list $iterm $slew]
  }
}
if {$registers == 0} {
  error "eco_clock: no register clock pin read"
}

set channel [open $::env(SIC_OUT) w]
dict for {name entries} $misses {
  set net [$block findNet $name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    error "eco_clock: clock leaf $name has no buffer to copy"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set missing [lmap entry $entries {lindex $entry 0}]
  if {2 * [llength $missing] < [llength $sinks]} {
    set moved $missing
  } else {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set origin [lindex [[$driver getInst] getLocation] $axis]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set far [expr {$origin <= [lindex [lindex $high 0] $axis] ? $high : $low}]
    set moved [lmap sink $far {lindex $sink 2}]
  }
  set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  set pins [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $channel [list $name [format %.1f $worst] $pins]
  puts [format "eco_clock: leaf %s at %.1f ps: %d of its %d pins to a copy of %s" $name $worst \
    [llength $moved] [llength $sinks] [[$driver getInst] getName]]
}
close $channel
puts [format "eco_clock: %d of %d register clock pins over %.1f ps at the slow corner, on %d leaves" \
  [llength [concat {*}[dict values $misses]]] $registers $target [dict size $misses]]
