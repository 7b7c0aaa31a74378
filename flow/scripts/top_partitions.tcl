# ============================================================
# top_partitions.tcl
# Partition row of the top
# ============================================================

# West to east: the outer and near west banks (mirrored, so that their
# inner edge faces east), the centre column with the top logic north of
# the weight engine, then the near and outer east banks. Each channel is
# 10 um wide and carries no bus; the buses cross at the bank bands.
set channel  10.0
set margin   4.86
set column   180.0
set bank_width   150.12
set weight_width 170.1

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set bank_y   [expr {$core_y0 + $margin}]
set weight_y [expr {$core_y0 + $margin}]

set x [expr {$core_x0 + $margin}]
place_macro -macro_name u_bank0 -location [list $x $bank_y] -orientation MY
set x [expr {$x + $bank_width + $channel}]
place_macro -macro_name u_bank1 -location [list $x $bank_y] -orientation MY
set x [expr {$x + $bank_width + $channel}]
set weight_x [snap [expr {$x + ($column - $weight_width) / 2}] $core_x0 0.054]
place_macro -macro_name u_weight -location [list $weight_x $weight_y] -orientation R0
set x [expr {$x + $column + $channel}]
place_macro -macro_name u_bank2 -location [list $x $bank_y] -orientation R0
set x [expr {$x + $bank_width + $channel}]
place_macro -macro_name u_bank3 -location [list $x $bank_y] -orientation R0
