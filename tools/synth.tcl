# ============================================================================
# synth.tcl : gatesyn synthesis of tdmr at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl THREADS OUT_DIR SDC RTL_FILE...

lassign $argv threads out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $threads

source [file join [file dirname [info script]] .. flow settings.tcl]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach library $liberty_files {
    read_liberty $library
}
set_dont_use $dont_use_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# A share of the period below 1 (SYNTH_AIM of tools.mk) builds every path
# for that much of the clock and leaves the rest to the layout; 1 leaves
# the estimate of the layout as it is.
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) != 1} {
    set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top tdmr {*}$rtl_files

# Registers keep their names and polarity, so that equivalence and the
# sign-off netlist check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The mode files of a speed grade source the shared constraints one folder
# up, so that folder may be read too.
set constraint_dir [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc -read_dir /opt/signoff -read_dir $constraint_dir $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist $out_dir/tdmr.v
