# ============================================================
# top_partitions.tcl
# Partition row of the top
# ============================================================

# West to east: the outer and near west banks (mirrored, so that their
# inner edge faces east), the centre column with the top logic north of
# the weight engine, then the near and outer east banks. The centre column
# is as wide as the weight engine, so every channel has the same width and
# carries no bus; the buses cross at the bank bands.
set channel $::env(SIC_CHANNEL)
set margin  $::env(SIC_ROW_MARGIN)

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set bank_width   [um [[[$block findInst u_bank0] getMaster] getWidth]]
set weight_width [um [[[$block findInst u_weight] getMaster] getWidth]]
set row_y [expr {$core_y0 + $margin}]

set x [expr {$core_x0 + $margin}]
place_macro -macro_name u_bank0 -location [list $x $row_y] -orientation MY
set x [expr {$x + $bank_width + $channel}]
place_macro -macro_name u_bank1 -location [list $x $row_y] -orientation MY
set x [expr {$x + $bank_width + $channel}]
place_macro -macro_name u_weight -location [list $x $row_y] -orientation R0
set x [expr {$x + $weight_width + $channel}]
place_macro -macro_name u_bank2 -location [list $x $row_y] -orientation R0
set x [expr {$x + $bank_width + $channel}]
place_macro -macro_name u_bank3 -location [list $x $row_y] -orientation R0

set east_gap [expr {$core_x1 - ($x + $bank_width)}]
if {abs($east_gap - $margin) > 0.01} {
  error "top_partitions: the row leaves $east_gap um on the east, planned $margin"
}
