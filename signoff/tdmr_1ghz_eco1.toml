# ============================================================================
# tdmr_1ghz_eco1.toml : sign-off configuration of the 1.0 GHz ECO level
# ============================================================================

# Release 1.2: the saturation flags, as an ECO on the released 1.0 GHz
# layout. The limits are those of the released level, unchanged.
include  = ["signoff/tdmr_1ghz.limits.toml", "signoff/tdmr_1ghz_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_1ghz_eco1.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

# synth is the patched RTL synthesized as the released RTL was, which the
# ECO's netlist is proved against.
[files]
synth = "build/1ghz/eco1/synth/tdmr.v"
def   = "build/1ghz/eco1/final/tdmr.def"
gds   = "build/1ghz/eco1/final/tdmr.gds"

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

# The released layout, rebuilt from the frozen RTL and scripts and checked
# against the release 1.1 record before the ECO runs.
[frozen]
start  = "build/1ghz/final/tdmr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_64407_", "_64408_", "_64409_", "_64410_", "_64411_"]
reason = "release 1.2 is an ECO on the released layout: no start cell moves, and the ports, pins and outline stay; the five cells excepted are the old read logic of STATUS bits 4 and 5, which the change leaves without a load, so the ECO removes them"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Set from the patch's synthesized size before the first ECO run
# (scripts/eco_size.py): 103 cells, the new sequential cells and the fan-in
# cones of the new and changed registers. The ECO may add half as many
# again for the buffers of its new paths, may remove at most the old cones
# of the changed registers, and may reroute three nets a patch cell: the one
# it drives and two that it reads.
[[goal]]
figure = "cells_added"
max    = 155

[[goal]]
figure = "cells_removed"
max    = 42

[[goal]]
figure = "nets_rerouted"
max    = 309
