# ============================================================
# tie_cells.tcl
# One tie cell beside each load of a constant net on the top
# ============================================================

# The top ties some partition inputs to a constant, and one tie cell can
# serve loads far apart: u_issue's tie-low drove iss_in_op[1] of u_bank1
# and u_bank2, 209 um apart, and the pin of u_bank1, 22.6 fF in the bank's
# view, saw 327 ps at sign-off against the 320 ps limit (top-f3). Repair
# leaves constant nets alone. Here every load of a tie cell but the nearest
# gets a tie cell of its own beside its pin, which the placement that
# follows legalises.
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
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
  foreach load [lrange $loads 1 end] {
    lassign $load distance x y iterm
    incr ties
    set copy [odb::dbInst_create $block $master "tie_split_$ties"]
    set copy_net [odb::dbNet_create $block "tie_split_net_$ties"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    $iterm disconnect
    $iterm connect $copy_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "tie_cells: %s/%s on a tie cell of its own, %.1f um from %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [um $distance] [$inst getName]]
  }
}
puts "tie_cells: $ties tie cells added beside their loads"
