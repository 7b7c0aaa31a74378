# ============================================================
# connect_supplies.tcl
# Supply connection of a copied stage database
# ============================================================

# Timing-driven global placement adds buffers whose supply pins ORFS connects
# only at a later stage, so the copy taken for the checks is connected here.
read_db $::env(SIC_FROM)
global_connect
write_db $::env(SIC_TO)
