# ============================================================
# sic_weight.toml
# Weight engine partition sign-off configuration
# ============================================================

include = "signoff/sic_weight.limits.toml"
design  = "designs/sic_weight.json"
patience = 4

[files]
synth = "build/flow/sic_weight/synth.v"
odb   = "build/flow/sic_weight/final.odb"
gds   = "build/flow/sic_weight/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sic_weight_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sic_weight_shift.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# The partition's share of each top-level path, as its budgets SDC derives
# it, with the port drive and load of that SDC. Scan ports have the least.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "rd_*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = "s_obs_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "m_wgt_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = "wiss_*"
input_ns = [0.0, 0.650]

# The return buses come from the near banks' return registers across the
# channel, so they take 550 ps outside (specification, port budgets).
[[timing.port]]
name     = "retw_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name     = "rete_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.650]

[[timing.port]]
name      = "obs_head_*"
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "gain_*"
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "beat_taken"
output_ns = [0.0, 0.650]

[[timing.port]]
name      = "rd_done"
output_ns = [0.0, 0.650]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------

# rst_raw_n is the top's reset pin ahead of its synchronizer. It only gates
# s_obs_tready and m_wgt_tvalid, each ANDed with the synchronized rst_n,
# so that both stream handshakes stop at once when the reset asserts.
[[crossing]]
scheme = "other"
from   = ["rst_raw_n"]
modes  = ["func"]
reason = "raw reset gating the two stream handshakes, ANDed with the synchronized rst_n at each use: its release reaches no register while rst_n is still low, and the registers that may sample its assertion in the cycles before rst_n follows are then reset by rst_n"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# The committed abstract and timing models are those that make handoff
# writes from this layout, and make views copies them.
[[rebuilt]]
committed = "views/sic_weight/sic_weight.lef"
built     = "build/handoff/sic_weight/sic_weight.lef"

[[rebuilt]]
committed = "views/sic_weight/sic_weight_*.lib"
built     = "build/handoff/sic_weight/sic_weight_*.lib"
