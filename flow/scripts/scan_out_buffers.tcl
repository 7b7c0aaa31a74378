# ============================================================
# scan_out_buffers.tcl
# Buffers at the scan outputs of the top's own chains
# ============================================================

# scan_stitch.tcl joins each chain's scan output to its last flop's net
# after the ports were buffered, and repair_design leaves a wire into a
# port as it is: the returns from u_regs and u_apb ran 512 and 392 um to
# the west edge and reached the ports with 630 and 368 ps (top-f1). A
# buffer beside each port ends the wire on a cell input, which the repair
# that follows buffers along its length.
source $::env(SIC_SCRIPTS)/floorplan_util.tcl

set cell [lindex [get_lib_cells $::env(SIC_SCAN_OUT_CELL)] 0]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

foreach {clock index} $::env(SIC_SCAN_CHAINS) {
  set port [scan_port scan_out $index]
  set name [$port getName]
  set box [$port getBBox]
  set x [expr {min(max([um [$box xMin]], $core_x0), $core_x1)}]
  set y [expr {min(max([um [$box yMin]], $core_y0), $core_y1)}]
  insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] \
    -load_pins [get_ports $name] -location [list $x $y] -buffer_name scan_out_buffer
  puts [format "scan_out_buffers: %s buffered at %.2f %.2f" $name $x $y]
}

# ------------------------------------------------------------
# Port buffers beside their pins
# ------------------------------------------------------------

# repair_design also leaves the wire between a port and its port buffer as
# it is, and the placer set the buffers of two APB outputs far from their
# pins on the west edge, which reached 345 and 327 ps at sign-off (top-f2).
# A port buffer more than 10 um from its pin is moved beside the pin, and
# the repair that follows buffers the wire behind it.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match "BUF*" $master] && ![string match "HB*" $master]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [$inst getLocation] x y
  if {abs([um $x] - $pin_x) + abs([um $y] - $pin_y) <= 10.0} {
    continue
  }
  set x [expr {min(max($pin_x, $core_x0), $core_x1 - [um [[$inst getMaster] getWidth]])}]
  set y [expr {min(max($pin_y, $core_y0), $core_y1 - [um [[$inst getMaster] getHeight]])}]
  $inst setLocation [dbu $x] [dbu $y]
  incr moved
}
puts "scan_out_buffers: $moved port buffers moved beside their pins"

source $::env(SIC_SCRIPTS)/tie_cells.tcl
