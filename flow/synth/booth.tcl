# ============================================================
# booth.tcl
# Multipliers ahead of synthesis
# ============================================================

yosys proc
yosys opt_expr
yosys opt_clean
yosys wreduce

# A level without products (the top) is canonicalized as in release 1.0,
# so that its netlist stays the same.
if {[llength [tee -q -s result.string select -list t:\$mul]] == 0} {
  yosys booth
  return
}

# Products that feed registers move into modules of their own,
# sic_multipliers_N, which synth.tcl maps with a script of their own
# (sic_products.py). A product that feeds more arithmetic stays with it.
set sic_dir [file dirname [info script]]
set sic_products_json $::env(OBJECTS_DIR)/sic_products.json
set sic_products_script $::env(OBJECTS_DIR)/sic_products.ys
yosys rename -enumerate -pattern sic_mul_% t:\$mul
yosys write_json $sic_products_json
puts [exec $::env(PYTHON_EXE) $sic_dir/sic_products.py $sic_products_json $sic_products_script]
yosys script $sic_products_script

# Hierarchical synthesis runs alumacc before it applies SYNTH_ARGS, so the
# -booth option of synth never meets a multiplier. The products are mapped
# to radix-4 Booth form here instead.
yosys booth

# The multiplier modules as they stand before their adders are mapped, for
# the equivalence check of the synthesized netlist (check_multipliers.tcl)
yosys select A:sic_multipliers
yosys write_rtlil -selected $::env(OBJECTS_DIR)/sic_multipliers.rtlil
yosys select -clear

# In the multiplier modules, the carry-save trees become the kit's full
# adder cell, which ABC keeps as it is. The cell gives both outputs
# inverted; the trees' levels alternate between two kinds so that the
# inverters of an edge between them cancel (sic_fa_map.v,
# sic_fa_polarity.py).
set sic_fa_json $::env(OBJECTS_DIR)/sic_fa.json
set sic_fa_script $::env(OBJECTS_DIR)/sic_fa.ys
yosys rename -enumerate -pattern sic_fa_% A:sic_multipliers t:\$fa %i
yosys write_json $sic_fa_json
puts [exec $::env(PYTHON_EXE) $sic_dir/sic_fa_polarity.py $sic_fa_json $sic_fa_script]
yosys script $sic_fa_script
yosys techmap -map $sic_dir/sic_fa_map.v A:sic_multipliers
if {[llength [tee -q -s result.string select -list A:sic_multipliers t:\$fa %i]] > 0} {
  error "booth.tcl: full adders left unmapped in a multiplier module"
}
yosys opt_clean
