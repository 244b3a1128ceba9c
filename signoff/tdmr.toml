# ============================================================================
# tdmr.toml : sign-off configuration of the tdmr block
# ============================================================================

include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml", "signoff/tdmr_common.toml"]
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
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,old_zone_last=1999"
