# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage placed

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# The platform prices clock wires at 51 ohm/um, where the trunks on M5 have
# 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The memories stay sinks of the tree. The builder gives each memory clock
# pin a leaf buffer of its own inside the register tree, at the registers'
# latency, where a pin hung on a leaf by script after the tree came up to
# 50 ps late and cost 600 more hold buffers.
set clock_buffer BUFx12f_ASAP7_75t_L

# The upper half of the levels, the trunks, get the tree's non-default rule.
clock_tree_synthesis -buf_list [list $clock_buffer] -root_buf $clock_buffer -sink_clustering_buffer $clock_buffer \
    -apply_ndr half {*}$::env(FLOW_CTS_OPTIONS)

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints take from the tree once it is marked as built.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_stage_timing tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Times in ps. Both margins are kept for the wires still to come.
set setup_margin 10
set hold_margin  10

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

save_stage cts
