# ============================================================
# sic_top_early.toml
# Top level before the partitions have views
# ============================================================

# CI checks the top's constraints on its synthesized netlist before any
# partition is laid out, so the partitions stand as their RTL ports only.
include = ["signoff/sic_top.limits.toml", "signoff/sic_top_common.toml"]
name    = "sic_top"

[files]
synth = "build/flow/sic_top/synth.v"

[[macro]]
name = "sic_bank"

[[macro]]
name = "sic_weight"
