# ============================================================
# check_demo.tcl
# Faulty copy of a placed level for the checks
# ============================================================

source $::env(SIC_SCRIPTS)/floorplan_util.tcl

read_db $::env(SIC_DB)
set block [ord::get_db_block]

switch $::env(SIC_FAULT) {
  pin {
    # The clock port moves from its edge into the core.
    set bterm [$block findBTerm clk]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    puts "check_demo: port [$bterm getName] moved to ([um $x], [um $y])"
  }
  orientation {
    # The first macro turns to MX, which no macro of the plan may take.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        puts "check_demo: macro [$inst getName] turned to MX"
        break
      }
    }
  }
}

write_db $::env(SIC_OUT)
