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
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
