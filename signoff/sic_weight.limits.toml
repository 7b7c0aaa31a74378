# ============================================================
# sic_weight.limits.toml
# Weight engine partition limits from the specification
# ============================================================

kind  = "block"
kit   = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------
# Layers and macro power
# ------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128   = 4.0
macro_mw.fakeregfile_64x64 = 2.0

# ------------------------------------------------------------
# Outline at RTL freeze (52% utilisation)
# ------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 21530
