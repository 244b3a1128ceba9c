# ============================================================================
# tdmr_b.toml : sign-off configuration of revision B of the 850 MHz block
# ============================================================================

# Release 1.4: the function of release 1.2, laid out anew with spare cells
# in its base layers and the release 1.3 recovery in its flow. The limits
# are those of the 850 MHz block, unchanged.
include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_eco1.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

# synth is the patched RTL synthesized by the level's own flow.
[files]
synth = "build/b/flow/synth/tdmr.v"
def   = "build/b/eco2/final/tdmr.def"
gds   = "build/b/eco2/final/tdmr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco1/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco1/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,old_zone_last=1999,cases=cases"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Written before the level's first sign-off run. Setup keeps 2% of the
# channel period after the recovery, room for a path through a spare, and
# the workload power stays at or below that of tdmr_eco1 (43.274 mW, run
# release-1.2.1), the same function before recovery.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0235

[[goal]]
figure = "power_mw"
max    = 43.274
