# ============================================================================
# eco2_load.tcl : routed ECO layout timed with every threshold voltage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] thresholds.tcl]

set build_dir $::env(FLOW_BUILD)
set sdc_dir   [file dirname $::env(FLOW_SDC)]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lef $threshold_lef_files {
    read_lef $lef
}

set slow_liberty_files $threshold_liberty_files
set fast_liberty_files [string map {_SS_ _FF_} $threshold_liberty_files]
foreach library [lsort -unique [concat $slow_liberty_files $fast_liberty_files]] {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

# The scenes of sign-off's slack check: setup at SS, hold at SS and FF,
# in both modes. The constraints derate the memories by the corner's role,
# so each mode is read once a corner.
set scenes {
    func_slow  func  slow
    func_fast  func  fast
    shift_slow shift slow
    shift_fast shift fast
}
set setup_scenes {func_slow shift_slow}

proc load_layout {database spef} {
    global scenes sdc_dir platform_dir slow_liberty_files fast_liberty_files
    read_db $database
    foreach {scene mode role} $scenes {
        set_mode $scene
        define_scene $scene -mode $scene -liberty [set ${role}_liberty_files]
    }
    set ::clock_tree_built 1
    foreach {scene mode role} $scenes {
        set ::env(SIGNOFF_ROLE) $role
        sta::redirect_string_begin
        set failed [catch {read_sdc -mode $scene [file join $sdc_dir $mode.sdc]} message]
        set warnings [sta::redirect_string_end]
        puts -nonewline $warnings
        if {$failed} {
            error $message
        }
        if {[regexp -line {^.*(not found|does nothing).*$} $warnings line]} {
            error "constraints name nothing: $line"
        }
    }
    set ::env(SIGNOFF_ROLE) slow
    source $platform_dir/setRC.tcl
    read_spef $spef
}

# Worst setup and hold slack of each scene, in ps
proc scene_slacks {} {
    global scenes
    set slacks {}
    foreach {scene mode role} $scenes {
        dict set slacks $scene setup [worst_slack -max -scene $scene]
        dict set slacks $scene hold  [worst_slack -min -scene $scene]
    }
    return $slacks
}

proc report_scene_slacks {label} {
    set slacks [scene_slacks]
    dict for {scene sides} $slacks {
        puts [format "ECO2 %s %-10s setup %8.2f ps hold %7.2f ps" $label $scene \
                  [dict get $sides setup] [dict get $sides hold]]
    }
    puts [format "ECO2 %s limits slew %d load %d fanout %d pins over" $label \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
              [sta::max_fanout_violation_count]]
    return $slacks
}
