# ============================================================================
# corners.tcl : slow and fast timing of the stages after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set sdc_dir   [file dirname $::env(FLOW_SDC)]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach lef $lef_files {
    read_lef $lef
}

# The memories have one typical view, which serves both corners.
set slow_liberty_files $liberty_files
set fast_liberty_files {}
foreach library $liberty_files {
    lappend fast_liberty_files [string map {_SS_ _FF_} $library]
}
foreach library [lsort -unique [concat $slow_liberty_files $fast_liberty_files]] {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

# Each mode is read once for each corner, because the constraints derate the
# memories by the corner's role. Scan shift paths are checked only with
# scan_en at 1, so the shift mode takes part in hold repair too.
set scenes {
    func_slow  func  slow
    func_fast  func  fast
    shift_slow shift slow
    shift_fast shift fast
}

# A constraint whose names match nothing stops the stage.
proc read_constraints {} {
    global scenes sdc_dir platform_dir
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
}

proc load_stage {name} {
    global build_dir scenes slow_liberty_files fast_liberty_files
    read_db $build_dir/$name.odb
    foreach {scene mode role} $scenes {
        set_mode $scene
        define_scene $scene -mode $scene -liberty [set ${role}_liberty_files]
    }
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total slack of each clock, setup in the slow functional scene and
# hold in every scene.
proc report_stage_timing {name} {
    global build_dir scenes
    set report $build_dir/reports/$name.timing.rpt
    file mkdir [file dirname $report]
    report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
    foreach {scene mode role} $scenes {
        report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    }
    foreach clock {clk_ch clk_fab} {
        foreach {side scene_list} {max func_slow min {func_slow func_fast shift_slow shift_fast}} {
            set worst 1e9
            set total 0.0
            set failing 0
            foreach scene $scene_list {
                set ends [find_timing_paths -path_delay $side -scenes $scene -path_group $clock \
                              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
                foreach end $ends {
                    set slack [get_property $end slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
            }
            set word [expr {$side eq "max" ? "setup" : "hold"}]
            puts [format "TIMING %s %s %s wns %.1f ps tns %.1f ps failing %d" $name $clock $word $worst $total $failing]
        }
    }
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        }
    }
    puts [format "TIMING %s cells %d area %.1f um2, memories included, taps and fill left out" $name $cells $area]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The 1.0 GHz grade repairs hold with LVT cells only. An SLVT buffer gives
# less delay for more leakage, and with SLVT allowed the repair took 57 of
# them in run grade-02 (setup repair can still swap one to SLVT later).
proc repair_hold {args} {
    global grade dont_use_cells
    if {$grade eq "1ghz"} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
    repair_timing -hold {*}$args
    if {$grade eq "1ghz"} {
        unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set_dont_use $dont_use_cells
    }
}
