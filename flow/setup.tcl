# ============================================================================
# setup.tcl : libraries, views and timing set-up for each stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set sdc_file  $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lef $lef_files {
    read_lef $lef
}
foreach library $liberty_files {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The stages time the slow corner, the one that the memory derates of the
# constraints name by this variable.
set ::env(SIGNOFF_ROLE) slow

# A constraint whose names match nothing stops the stage.
proc read_constraints {} {
    global sdc_file platform_dir
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_file} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed} {
        error $message
    }
    if {[regexp -line {^.*(not found|does nothing).*$} $warnings line]} {
        error "constraints name nothing: $line"
    }
    source $platform_dir/setRC.tcl
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_stage_timing {name} {
    global build_dir
    set report $build_dir/reports/$name.timing.rpt
    file mkdir [file dirname $report]
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
    foreach clock {clk_ch clk_fab} {
        set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack]
        set worst [get_property [lindex $ends 0] slack]
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts [format "TIMING %s %s wns %.1f ps tns %.1f ps failing %d" $name $clock $worst $total $failing]
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use $dont_use_cells
