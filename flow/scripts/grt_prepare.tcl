# ============================================================
# grt_prepare.tcl
# Hold left out of the repair after global routing
# ============================================================

# The flow's repair after global routing repairs hold on every path to one
# margin, scan links included, which undid the split of the tree stage:
# on the bank of cts-r15 it added 2,262 hold buffers, most of them on links
# that the tree stage had left between 5 and 15 ps. Its hold repair is held
# off here, and grt_repair.tcl repairs hold after it, as the tree stage does.
set_false_path -hold -from [all_clocks]
set_false_path -hold -from [all_inputs]
