# ============================================================
# tap_clear.tcl
# Taps moved out of the SRAM pin keep-outs
# ============================================================

# The detailed placer counts a fixed cell under a partial blockage as out of
# its row (DPL-0033), and the tap grid does not know the keep-outs. A tap in
# a keep-out moves just past the keep-out's edge that faces the inside of
# its row, so that its row stays covered.
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set site_width [dbu 0.054]
set moved 0

foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    foreach row [$block getRows] {
      set span [$row getBBox]
      if {[$span yMin] == [$box yMin] && [$span xMin] <= [$box xMin] && [$span xMax] >= [$box xMax]} {
        break
      }
    }
    set origin [$span xMin]
    set width [$box getDX]
    if {[$area xMin] - [$span xMin] > [$span xMax] - [$area xMax]} {
      set x [expr {[$area xMin] - $width}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    } else {
      set x [expr {$origin + (([$area xMax] - $origin + $site_width - 1) / $site_width) * $site_width}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
puts "tap_clear: $moved taps moved out of keep-outs"
