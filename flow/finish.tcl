# ============================================================================
# finish.tcl : fill cells, final database, netlist and timing
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage eco

set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells placed after routing can break the spacing to wires already
# there, so only plain fillers go in. The RVT clock gates, and the SLVT
# cells of the 1.0 GHz grade, need fillers of their own threshold beside
# them.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
if {$grade eq "1ghz"} {
    lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $final_dir/tdmr.odb
write_def $final_dir/tdmr.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $final_dir/tdmr.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_skew
report_stage_timing final
