# ============================================================================
# place.tcl : port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage global

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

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
