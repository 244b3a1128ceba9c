# ============================================================================
# target_views.tcl : layout, corner libraries and parasitics for targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner      $::env(TARGETS_CORNER)
set report_dir  $::env(TARGETS_REPORTS)
set thresholds  $::env(TARGETS_VTS)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The flow reads the L and R cell views only, so the SL view is added when
# the netlist has such cells.
foreach lef $lef_files {
    read_lef $lef
}
if {"SLVT" in $thresholds} {
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Every cell family of each threshold at the corner, the memories last
# because the first library sets the units. The memories have a typical
# view only, which serves every corner.
foreach threshold $thresholds {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $family $threshold library at $corner, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach master $memory_masters {
    read_liberty $lib_dir/$master.lib
}

read_def $::env(TARGETS_DEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_ROLE) [dict get {TT typical SS slow FF fast} $corner]
set ::clock_tree_built $::env(TARGETS_PROPAGATED)
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(TARGETS_SPEF) ne ""} {
    read_spef $::env(TARGETS_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
