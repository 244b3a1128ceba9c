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

# Slew and capacitance keep 10% in hand for the extraction to come. The
# timer gives a net under case analysis no slew, while sign-off checks it,
# and a clock gate's test enable on the scan_en tree ended 0.5 ps over its
# limit there (run hold-01). The scan_en tree is therefore repaired with its
# case analysis lifted.
foreach {scene mode role} $scenes {
    set_mode $scene
    unset_case_analysis [get_ports scan_en]
}
global_route -start_incremental
repair_design -case_ports -slew_margin 10 -cap_margin 10
foreach {scene mode role} $scenes {
    set_mode $scene
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
repair_timing -setup -setup_margin $setup_margin
# On global routes the repair also pads ends that meet the margin, for the
# wires still to come, which put 500 of its 564 buffers on ends with 10 to
# 25 ps of hold slack (run hold-01). Only the ends under the margin are
# repaired here.
repair_hold -hold_margin $hold_margin -hold_missed_only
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
