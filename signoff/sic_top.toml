# ============================================================
# sic_top.toml
# Top level sign-off configuration
# ============================================================

include = ["signoff/sic_top.limits.toml", "signoff/sic_top_common.toml"]

[files]
synth = "build/flow/sic_top/synth.v"
odb   = "build/flow/sic_top/final.odb"
gds   = "build/flow/sic_top/final.gds"

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

[[macro]]
name = "sic_bank"
lef  = "build/flow/sic_bank/abstract/sic_bank.lef"
gds  = "build/flow/sic_bank/final.gds"
[macro.lib]
slow    = "build/flow/sic_bank/abstract/sic_bank_slow.lib"
fast    = "build/flow/sic_bank/abstract/sic_bank_fast.lib"
typical = "build/flow/sic_bank/abstract/sic_bank_typical.lib"

[[macro]]
name = "sic_weight"
lef  = "build/flow/sic_weight/abstract/sic_weight.lef"
gds  = "build/flow/sic_weight/final.gds"
[macro.lib]
slow    = "build/flow/sic_weight/abstract/sic_weight_slow.lib"
fast    = "build/flow/sic_weight/abstract/sic_weight_fast.lib"
typical = "build/flow/sic_weight/abstract/sic_weight_typical.lib"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# The committed abstract and timing models are those that make handoff
# writes from this layout, and make views copies them.
[[rebuilt]]
committed = "views/sic_top/sic_top.lef"
built     = "build/handoff/sic_top/sic_top.lef"

[[rebuilt]]
committed = "views/sic_top/sic_top_*.lib"
built     = "build/handoff/sic_top/sic_top_*.lib"
