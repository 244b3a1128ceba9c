# ============================================================================
# tdmr_1ghz_eco2.toml : sign-off configuration of the 1.0 GHz second ECO level
# ============================================================================

# Release 1.3: leakage recovery by threshold voltage on the 1.0 GHz ECO
# layout. The function, patch, bench and limits are those of the ECO level,
# unchanged.
include  = ["signoff/tdmr_1ghz.limits.toml", "signoff/tdmr_1ghz_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_1ghz_eco1.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/1ghz/eco1/synth/tdmr.v"
def   = "build/1ghz/eco2/final/tdmr.def"
gds   = "build/1ghz/eco2/final/tdmr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1ghz/eco1/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1ghz/eco1/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,old_zone_last=1999,cases=cases"

# ----------------------------------------------------------------------------
# The start
# ----------------------------------------------------------------------------

# The ECO layout as the flow rebuilds it. A threshold swap keeps a cell's
# footprint and pins, so nothing moves and no wire changes.
[frozen]
start  = "build/1ghz/eco1/final/tdmr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 only changes the threshold voltage of cells on the ECO layout, which keeps every cell, place, connection, clock-tree cell and wire"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Nothing is added, removed, moved or routed again. Setup keeps the smaller
# of the start's slack and 2% of the period, hold keeps the start's, and
# the workload power falls below the start's 51.371 mW (run
# release-1.2.1).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0200

[[goal]]
figure = "hold_slack_ns"
min    = 0.0116

[[goal]]
figure = "power_mw"
max    = 51.370
