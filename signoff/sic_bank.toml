# ============================================================
# sic_bank.toml
# Matrix bank partition sign-off configuration
# ============================================================

include = "signoff/sic_bank.limits.toml"
design  = "designs/sic_bank.json"
patience = 4

[files]
synth = "build/flow/sic_bank/synth.v"
odb   = "build/flow/sic_bank/final.odb"
gds   = "build/flow/sic_bank/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sic_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sic_bank_shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
