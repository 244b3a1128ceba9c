# ============================================================================
# tdmr.toml : sign-off configuration of the tdmr block
# ============================================================================

include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml"]
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/synth/tdmr.v"
def   = "build/final/tdmr.def"
gds   = "build/final/tdmr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the functional mode
# ----------------------------------------------------------------------------

# In shift the functional ports keep their functional budgets, taken at the
# tightest of them, and the scan ports get half of their chain's period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "shift"]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after the first placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,old_zone_last=1999"
