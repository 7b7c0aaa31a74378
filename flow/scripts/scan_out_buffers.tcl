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
