# ============================================================================
# tdmr_eco1.toml : sign-off configuration of the 850 MHz ECO level
# ============================================================================

# Release 1.2: the saturation flags, as an ECO on the released 850 MHz
# layout. The limits are those of the released level, unchanged.
include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_eco1.json"
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

# synth is the patched RTL synthesized as the released RTL was, which the
# ECO's netlist is proved against.
[files]
synth = "build/eco1/synth/tdmr.v"
def   = "build/eco1/final/tdmr.def"
gds   = "build/eco1/final/tdmr.gds"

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

# The released layout, rebuilt from the frozen RTL and scripts and checked
# against the release 1.1 record before the ECO runs.
[frozen]
start  = "build/final/tdmr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_62820_", "_62821_", "_62822_", "_62823_", "_62824_"]
reason = "release 1.2 is an ECO on the released layout: no start cell moves, and the ports, pins and outline stay; the five cells excepted are the old read logic of STATUS bits 4 and 5, which the change leaves without a load, so the ECO removes them"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Set from the patch's synthesized size before the first ECO run
# (scripts/eco_size.py): 106 cells, the new sequential cells and the fan-in
# cones of the new and changed registers. The ECO may add half as many
# again for the buffers of its new paths, may remove at most the old cones
# of the changed registers, and may reroute three nets a patch cell: the one
# it drives and two that it reads.
[[goal]]
figure = "cells_added"
max    = 159

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 318
