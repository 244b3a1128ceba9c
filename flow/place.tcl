# ============================================================================
# place.tcl : port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
# Spare cells, where the level has them, are placed after global placement.
if {$::env(FLOW_SPARES) eq "yes"} {
    load_stage spares
} else {
    load_stage global
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains are stitched again by clock group, with the flip-flops where
# the placement put them. Stitched so before the timing-driven placement,
# they moved its result as much as a new seed does and cost 15 ps of setup
# slack (run hold-01).
source [file join [file dirname [info script]] chains.tcl]

set block   [ord::get_db_block]
set domains [scan_domains $block]
set chains  [concat \
    [order_by_groups [dict get $domains clk_ch]  $channel_chains] \
    [order_by_groups [dict get $domains clk_fab] $fabric_chains]]
stitch_chains $block $chains

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer. scan_en, which the
# constraints hold constant, gets its tree from the slew and load limits.
buffer_ports
repair_design -case_ports
repair_timing -setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
report_stage_timing detailed

save_stage placed
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v
