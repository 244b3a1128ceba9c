# ============================================================================
# tdmr_1ghz.toml : sign-off configuration of the 1.0 GHz grade
# ============================================================================

include  = ["signoff/tdmr_1ghz.limits.toml", "signoff/tdmr_1ghz_sources.toml", "signoff/tdmr_common.toml"]
design   = "design_1ghz.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/1ghz/flow/synth/tdmr.v"
def   = "build/1ghz/final/tdmr.def"
gds   = "build/1ghz/final/tdmr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1ghz/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,old_zone_last=1999"
