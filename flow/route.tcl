# ============================================================================
# route.tcl : global route, repair, detailed route and antennas
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router stops with an error on any overflow, so a stage that ends has
# none.
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_stage_timing routed_globally

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Times in ps
set setup_margin 5
set hold_margin  10

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# The technology LEF carries no antenna rules, so the check finds nothing
# and no diode is inserted.
check_antennas -report_file $build_dir/reports/antenna.rpt

save_stage routed
