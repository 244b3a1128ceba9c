# ============================================================================
# tdmr_b1.toml : sign-off configuration of revision B1
# ============================================================================

# Release 1.5: the flags' settling window and the revision bit, wired from
# revision B's spare cells by metal alone. The limits are those of the 850
# MHz block, unchanged.
include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_b1.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

# synth is the B1 sources synthesized as revision B's were, which the wired
# layout's netlist is proved against.
[files]
synth = "build/b/b1/synth/tdmr.v"
def   = "build/b/b1/final/tdmr.def"
gds   = "build/b/b1/final/tdmr.gds"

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
# The start
# ----------------------------------------------------------------------------

# Routing layers and logic are left out of keep, because the change rewires
# spare cells and routes the nets that it touches.
[frozen]
start  = "build/b/eco2/final/tdmr.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g29_dff_0", "spare_g37_dff_0", "spare_g40_dff_0"]
reason = "revision B1 wires spare cells of revision B by metal alone, so every cell, fill included, keeps its place and master; the three spare flip-flops excepted only move their clock pin, two to the saturation flags' gated clock as the settling register and one off a net that feeds clock gates onto the clock of its nearest register (specification, section 15)"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Written before the level's first sign-off run. No cell is added, removed,
# resized or moved. The plan routes 27 nets: 10 new ones, 5 signal nets
# that gain or lose a pin, the two flags' outputs, the flags' gated clock,
# 5 tie nets and 4 clock leaves (specification, section 15.4). Setup keeps
# 2% of the period and power stays within revision B's goal.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 27

[[goal]]
figure = "setup_slack_ns"
min    = 0.0235

[[goal]]
figure = "power_mw"
max    = 43.274
