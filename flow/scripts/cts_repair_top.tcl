# ============================================================
# cts_repair_top.tcl
# Branch balance, leaf slew and timing repair on the top's tree
# ============================================================

# As for the partitions, less the SRAM taps: the top holds no SRAM. Its
# partitions' clock pins are fed by the trunk script, and its hold repair
# may add more buffers than the stock limit of a fifth of the cells
# (RSZ-0060 at 2,952 in top-t2).
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
estimate_parasitics -placement

source $::env(SIC_SCRIPTS)/trunk_top.tcl
source $::env(SIC_SCRIPTS)/branch_balance.tcl

# ------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------

# Sign-off holds the registers' clock pins to SIC_CLOCK_SLEW ps at the
# typical corner. Here the slow corner and the placement estimate judge
# them, against that bar less SIC_CLOCK_SLEW_MARGIN percent: routed, a leaf
# came out 12% slower at the typical corner than this estimate (55.1
# against 61.9 ps, top-f1). A leaf over the target is split, and a copy of
# its buffer beside the far half of its pins takes them over.
set block [ord::get_db_block]
set slew_target [expr {$::env(SIC_CLOCK_SLEW) * (100.0 - $::env(SIC_CLOCK_SLEW_MARGIN)) / 100.0}]

proc sic_leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc sic_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set leaves [$net getName] $net
    }
  }
}

set pending [dict values $leaves]
set splits 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set slew [sic_leaf_slew $net]
  if {$slew <= $slew_target} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set driver [sic_net_driver $net]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
    puts [format "cts_repair_top: %s at %.1f ps has no buffer to copy" [$net getName] $slew]
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]

  # Halves across the longer side of the pins' extent
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]

  incr splits
  set copy [odb::dbInst_create $block $master "clock_split_$splits"]
  set copy_net [odb::dbNet_create $block "clock_split_net_$splits"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [sic_centre $far] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lassign [sic_centre $near] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  estimate_parasitics -placement
  puts [format "cts_repair_top: %s at %.1f ps split, %.1f and %.1f ps after" [$net getName] $slew \
          [sic_leaf_slew $net] [sic_leaf_slew $copy_net]]
  lappend pending $net $copy_net
}
puts [format "cts_repair_top: %d clock leaves split to reach %.1f ps" $splits $slew_target]

# The kit's hold buffers (HB*xp67) fall under the platform's bar on weak
# cells. One of them gives the delay of three or four BUFx2 at FF, and on
# top-t6's placement they took the repair from 2,933 buffers to 1,660.
if {[env_var_exists_and_non_empty SIC_HOLD_CELLS]} {
  unset_dont_use [get_lib_cells $::env(SIC_HOLD_CELLS)]
}

# Scan links are repaired last, to their own margin, as in the partitions
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing_helper -max_buffer_percent $::env(SIC_HOLD_BUFFER_PERCENT)
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SIC_SCAN_HOLD_MARGIN) \
  -max_buffer_percent $::env(SIC_HOLD_BUFFER_PERCENT) -verbose
if {[env_var_exists_and_non_empty SIC_HOLD_CELLS]} {
  set_dont_use [get_lib_cells $::env(SIC_HOLD_CELLS)]
}
source $::env(SIC_SCRIPTS)/slvt_cap.tcl
detailed_placement
check_placement -verbose
global_connect
