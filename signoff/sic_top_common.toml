# ============================================================
# sic_top_common.toml
# Top level settings shared by both top configurations
# ============================================================

design   = "designs/sic_top.json"
patience = 8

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

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# Ports that the specification's budgets leave out: the stream handshakes
# in the direction opposite to their data, and the scan ports. Every port is
# driven by BUFx4 and loaded with 4 fF, as the SDC sets it.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "s_reg_tready"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "s_obs_tready"
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = "m_wgt_tready"
modes    = ["func"]
input_ns = [0.0, 0.450]
