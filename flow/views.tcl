# ============================================================================
# views.tcl : hand-off abstract, timing models, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] thresholds.tcl]

set corner      $::env(FLOW_VIEW_CORNER)
set final_dir   $::env(FLOW_FINAL)
set handoff_dir $::env(FLOW_HANDOFF)
set sdc_dir     [file dirname $::env(FLOW_SDC)]

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# With both corners in one session the fast model takes the slow corner's
# clock-to-output, which hides hold at the top, so each corner's model is
# written in a session of its own.
switch -- $corner {
    slow {
        set libraries    $liberty_files
        set library_name tdmr_ss
    }
    fast {
        set libraries    [string map {_SS_ _FF_} $liberty_files]
        set library_name tdmr_ff
    }
    default {
        error "FLOW_VIEW_CORNER is slow or fast, not $corner"
    }
}

foreach lef $lef_files {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_db $final_dir/tdmr.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints as signed off go to the hand-off copies. The model is
# written from the copy without the ports' driving cell, which would count
# into every arc of the model.
set modes [list \
    func  $sdc_dir/func.sdc \
    shift $sdc_dir/shift.sdc \
    model $::env(FLOW_MODEL_SDC)]
foreach {mode sdc} $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
}

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners, so the slow session
# extracts and the fast one reads its file.
set spef $handoff_dir/tdmr.spef
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -scene model -library_name $library_name -cell_name tdmr $handoff_dir/$library_name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/tdmr.lef
    write_sdc -mode func  $handoff_dir/tdmr_func.sdc
    write_sdc -mode shift $handoff_dir/tdmr_shift.sdc
}
