# ============================================================================
# global.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

global_placement -timing_driven -density $place_density
report_stage_timing global

save_stage global
write_verilog -remove_cells [list $tap_cell] $build_dir/global.v
