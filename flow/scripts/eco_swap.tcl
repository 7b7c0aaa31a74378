# ============================================================
# eco_swap.tcl
# Threshold swap on the routed, extracted and final database
# ============================================================

# The last few picoseconds of setup are taken by swapping the logic cells
# of the failing paths to the fastest threshold flavour of the same cell.
# The kit's flavours of one cell share footprint and pin shapes, so the
# swap keeps every wire: no cell moves and no net is routed again, and the
# final stage then only streams and extracts the database again.
#
# Timing is read as sign-off reads it: the slow corner alone, the
# functional mode's case analysis on the test inputs (the flow's own
# reading leaves them free for hold repair, which times the scan paths at
# the functional clock too), and the extracted parasitics of this layout.
# A cell is swapped only when its SLVT twin has the same size; flops and
# the clock tree's cells are left alone. A clock gate whose enable ends a
# failing path takes its SLVT twin too, although the flow bars clock gate
# cells (ICG*) from repair, which is to insert none: the chain's bank
# (eco-b8) missed setup by 0.07 ps at sign-off on the return port's path
# into u_return_gate/u_icg/ENA, whose logic was SLVT already, and the
# gate's LVT setup time at that enable's 75 ps edge was 54.9 ps. The
# swap keeps the gate's footprint and wires; its gated clock then arrives
# a little earlier, which sign-off's hold and port-skew checks read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIC_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SIC_SCRIPTS)/set_rc.tcl
read_spef $::env(SIC_SPEF)
unset -nocomplain ::env(SIC_FLOW)
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set margin $::env(SIC_ECO_SWAP_MARGIN)

proc swap_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# The SLVT twin of a cell, when the kit has one of the same width
proc slvt_twin {inst {barred_ok 0}} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  set twin_name "${base}_ASAP7_75t_SL"
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$twin_name]
  if {[llength $lib_cell] == 0 || (!$barred_ok && [get_property [lindex $lib_cell 0] dont_use])} {
    return ""
  }
  return [lindex $lib_cell 0]
}

set start [swap_worst]
puts [format "eco_swap: before: setup %.1f ps at the slow corner" $start]
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set worst [swap_worst]
  if {$worst >= $margin} {
    break
  }
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  set names {}
  set gates {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set end_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
    if {$end_inst ne "NULL" && [string match "ICG*" [[$end_inst getMaster] getName]]
        && [get_property $end lib_pin_name] eq "ENA"} {
      dict set gates [$end_inst getName] $end_inst
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $names $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      dict set names $name $inst
    }
  }
  set count 0
  dict for {name inst} $gates {
    set twin [slvt_twin $inst 1]
    if {$twin eq ""} {
      continue
    }
    puts "eco_swap: round $round: clock gate $name [[$inst getMaster] getName] to [get_name $twin]"
    replace_cell [get_cells $name] $twin
    incr count
  }
  dict for {name inst} $names {
    set twin [slvt_twin $inst]
    if {$twin eq ""} {
      continue
    }
    puts "eco_swap: round $round: $name [[$inst getMaster] getName] to [get_name $twin]"
    replace_cell [get_cells $name] $twin
    incr count
  }
  incr swapped $count
  puts [format "eco_swap: round %d: %d paths under %.1f ps, %d cells swapped, setup %.1f ps" \
    $round [llength $paths] $margin $count [swap_worst]]
  if {$count == 0} {
    break
  }
}
set end [swap_worst]
puts [format "eco_swap: after: setup %.1f ps at the slow corner, %d cells swapped" $end $swapped]
write_db $::env(SIC_OUT)
puts "eco_swap: written $::env(SIC_OUT)"
