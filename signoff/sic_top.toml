# ============================================================
# sic_top.toml
# Top level sign-off configuration
# ============================================================

include = "signoff/sic_top.limits.toml"
design  = "designs/sic_top.json"
patience = 8

[files]
synth = "build/flow/sic_top/synth.v"
odb   = "build/flow/sic_top/final.odb"
gds   = "build/flow/sic_top/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sic_top_shift.sdc"]

# ------------------------------------------------------------
# Macros and partitions
# ------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "sic_bank"
lef  = "build/flow/sic_bank/abstract/sic_bank.lef"
gds  = "build/flow/sic_bank/final.gds"
lib  = { slow = "build/flow/sic_bank/abstract/sic_bank_slow.lib", fast = "build/flow/sic_bank/abstract/sic_bank_fast.lib" }

[[macro]]
name = "sic_weight"
lef  = "build/flow/sic_weight/abstract/sic_weight.lef"
gds  = "build/flow/sic_weight/final.gds"
lib  = { slow = "build/flow/sic_weight/abstract/sic_weight_slow.lib", fast = "build/flow/sic_weight/abstract/sic_weight_fast.lib" }

# ------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through synchronizers in each domain"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
