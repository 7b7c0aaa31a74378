# ============================================================
# macro_place.tcl
# SRAM and partition placement of every level
# ============================================================

source $::env(SIC_SCRIPTS)/floorplan_util.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Macro origins stay on the placement site grid.
set site_x 0.054
set site_y 0.27

set level $::env(DESIGN_NAME)

# ------------------------------------------------------------
# Matrix bank
# ------------------------------------------------------------

if {$level eq "sic_bank"} {
  # Quarters 0 and 1 stand in the west column, 2 and 3 in the east, each
  # column stacked from the south edge with its pins towards the engine in
  # the central spine. The bus band stays free above them.
  set srams [macros_of fakeram7_64x256]
  set width 33.25
  set height 46.8
  set west_x $core_x0
  set east_x [snap [expr {$core_x1 - $width}] $core_x0 $site_x]
  set upper_y [expr {$core_y0 + ceil($height / $site_y) * $site_y}]

  place_sram [lindex $srams 0] $west_x $core_y0  MY
  place_sram [lindex $srams 1] $west_x $upper_y  MY
  place_sram [lindex $srams 2] $east_x $core_y0  R0
  place_sram [lindex $srams 3] $east_x $upper_y  R0

  foreach name [lrange $srams 0 1] { pin_keepout $name east 4.0 40 }
  foreach name [lrange $srams 2 3] { pin_keepout $name west 4.0 40 }
}

# ------------------------------------------------------------
# Weight engine
# ------------------------------------------------------------

if {$level eq "sic_weight"} {
  # Chain 0 keeps its weights in quarters 0 and 1, chain 1 in quarters 2
  # and 3. Each pair faces the datapath of its chain: one SRAM on the die
  # edge, the other back to back with its neighbour at the centre. All
  # stand on the south edge, under the strip of bus input registers.
  set srams [macros_of fakeram_256x128]
  set width 16.72
  set centre [snap [expr {($core_x0 + $core_x1) / 2}] $core_x0 $site_x]

  place_sram [lindex $srams 0] $core_x0 $core_y0 MY
  place_sram [lindex $srams 1] [expr {$centre - $width}] $core_y0 R0
  place_sram [lindex $srams 2] $centre $core_y0 MY
  place_sram [lindex $srams 3] [snap [expr {$core_x1 - $width}] $core_x0 $site_x] $core_y0 R0

  pin_keepout [lindex $srams 0] east 4.0 40
  pin_keepout [lindex $srams 1] west 4.0 40
  pin_keepout [lindex $srams 2] east 4.0 40
  pin_keepout [lindex $srams 3] west 4.0 40

  # The error delay line stands beside the chain 0 error logic, which
  # takes the observations from the south edge.
  set delay [lindex [macros_of fakeregfile_64x64] 0]
  set delay_x [snap [expr {($core_x0 + 16.72 + $centre - 16.72) / 2}] $core_x0 $site_x]
  place_sram $delay $delay_x $core_y0 R0
  pin_keepout $delay west 3.0 40
}

# ------------------------------------------------------------
# Top
# ------------------------------------------------------------

if {$level eq "sic_top"} {
  source $::env(SIC_SCRIPTS)/top_partitions.tcl
}
# Placed macros are final.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
