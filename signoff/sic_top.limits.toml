# ============================================================
# sic_top.limits.toml
# Top level limits from the specification
# ============================================================

kind  = "block"
kit   = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

[[timing.port]]
name     = "s_reg_*"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "s_obs_*"
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = "m_wgt_*"
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------
# Layers
# ------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------

[[goal]]
figure = "bench_update_interval_cycles"
max    = 90

[[goal]]
figure = "bench_symbol_cycles"
max    = 35700

[[goal]]
figure = "bench_round_trip_cycles"
max    = 56

[[goal]]
figure = "bench_round_trip_spread_cycles"
max    = 0

# ------------------------------------------------------------
# Outline at RTL freeze (partitions, channels and strip)
# ------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 159270
