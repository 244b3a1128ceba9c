# ============================================================================
# tdmr_b_trial.toml : revision B with one spare inverter pair wired in
# ============================================================================

# A trial of a metal-only change on the final layout of revision B, run
# with --only frozen,equiv,timing. It is no level. Includes, design, modes
# and power are those of signoff/tdmr_b.toml.
include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_eco1.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

# The function is unchanged, so synth stays the level's own netlist.
[files]
synth = "build/b/flow/synth/tdmr.v"
def   = "build/b/trial/final/tdmr.def"
gds   = "build/b/trial/final/tdmr.gds"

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

# Routing layers are left out of keep, because the change reroutes the nets
# that it touches.
[frozen]
start  = "build/b/eco2/final/tdmr.def"
keep   = ["base_layers", "logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the trial wires two spare inverters of one group in series into one net by metal alone, so every cell, fill cell included, keeps its place and master, the function is kept through an inverter pair, and ports, pins, outline and clock tree are untouched"
