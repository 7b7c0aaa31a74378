# ============================================================
# tie_cells.tcl
# Tie cells of the top, one for each group of near loads
# ============================================================

# Synthesis gives every constant bit a tie cell of its own: the outer
# banks' return inputs alone (576 pins tied low, side by side on their
# edges) took 576 of the top's 673 tie cells (top-t8). Loads of the same
# constant within SIC_TIE_REACH um of each other share one tie cell here,
# up to SIC_TIE_LOADS of them, and the cells left without loads go.
#
# One tie cell can also serve loads far apart: u_issue's tie-low drove
# iss_in_op[1] of u_bank1 and u_bank2, 209 um apart, and the pin of
# u_bank1, 22.6 fF in the bank's view, saw 327 ps at sign-off against the
# 320 ps limit (top-f3). Repair leaves constant nets alone. So the loads of
# a tie cell are then taken in order of distance, and each load that no tie
# cell serves yet gets one beside its pin, which also takes the next loads
# within reach of that pin.
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SIC_TIE_REACH) * $dbu}]
set most $::env(SIC_TIE_LOADS)

# ------------------------------------------------------------
# Tie cells merged
# ------------------------------------------------------------

proc sic_tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set merged 0
set groups 0
foreach kind {TIELO TIEHI} {
  set loads {}
  foreach inst [$block getInsts] {
    if {![string match "${kind}*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [sic_tie_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm $inst]
      }
    }
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  while {[llength $loads] > 0} {
    lassign [lindex $loads 0] x y first keeper
    set net [[sic_tie_output $keeper] getNet]
    set rest {}
    set served 1
    foreach load [lrange $loads 1 end] {
      lassign $load load_x load_y iterm
      if {$served < $most && abs($load_x - $x) + abs($load_y - $y) <= $reach} {
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
        incr served
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    incr groups
  }
}
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set output [sic_tie_output $inst]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    $output disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr merged
  }
}
puts "tie_cells: $merged tie cells removed, $groups groups of loads"

# ------------------------------------------------------------
# Far loads split off
# ------------------------------------------------------------

set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "TIE*" [$master getName]]} {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [$inst getLocation] tie_x tie_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $x $y $iterm]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]

  # Loads left on the original cell: the nearest and its neighbours
  lassign [lindex $loads 0] distance first_x first_y
  set pending {}
  set kept 1
  foreach load [lrange $loads 1 end] {
    lassign $load distance x y iterm
    if {$kept < $most && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
      incr kept
    } else {
      lappend pending $load
    }
  }

  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] distance x y first
    incr ties
    set copy [odb::dbInst_create $block $master "tie_split_$ties"]
    set copy_net [odb::dbNet_create $block "tie_split_net_$ties"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set rest {}
    set served 0
    foreach load $pending {
      lassign $load load_distance load_x load_y iterm
      if {$served < $most && abs($load_x - $x) + abs($load_y - $y) <= $reach} {
        $iterm disconnect
        $iterm connect $copy_net
        incr served
      } else {
        lappend rest $load
      }
    }
    set pending $rest
    puts [format "tie_cells: tie_split_$ties serves %d pins from %s, the first %.1f um from %s" \
      $served [[$first getInst] getName] [um $distance] [$inst getName]]
  }
}
puts "tie_cells: $ties tie cells added beside their loads"
