# ============================================================================
# worst_paths.tcl : worst setup and hold paths of a final layout
# ============================================================================

# WORST_CORNER=SS|FF, WORST_SPEF=corner parasitics, WORST_OUT=folder,
# WORST_DB=database (default $FLOW_FINAL/tdmr.odb). Times in ps.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(WORST_CORNER)
set role     [dict get {SS slow FF fast} $corner]
set database [expr {[info exists ::env(WORST_DB)] ? $::env(WORST_DB) : "$::env(FLOW_FINAL)/tdmr.odb"}]
set spef     $::env(WORST_SPEF)
set out_dir  $::env(WORST_OUT)
set sdc_dir  [file dirname $::env(FLOW_SDC)]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The memories have one typical view, which serves both corners.
set corner_libraries {}
foreach library $liberty_files {
    lappend corner_libraries [string map [list _SS_ _${corner}_] $library]
}
foreach library $corner_libraries {
    read_liberty $library
}
read_db $database

foreach mode {func shift} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $corner_libraries
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
}

# The port budgets ask for clock arrivals while the constraints are read,
# and the timer then keeps the nets' reduced models from before the port
# loads were set, so the parasitics are read once more.
read_spef $spef

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

# The unit of a register is its instance name without the last level, and a
# port is its own unit.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return port
    }
    set instance [string map {\\ {}} [file dirname $name]]
    regsub {\.[^.]*$} $instance {} unit
    return $unit
}

proc plain_name {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![$pin is_top_level_port]} {
        set name [file dirname $name]
    }
    return $name
}

proc worst_endpoints {side mode count file} {
    global corner
    set ends [find_timing_paths -path_delay $side -scenes $mode -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack]
    set out [open $file w]
    puts $out [join {rank slack group start start_unit end end_unit end_pin} \t]
    set rank 0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        incr rank
        set start [get_property $end startpoint]
        set stop  [get_property $end endpoint]
        set slack [format %.1f [expr {[$end slack] * 1e12}]]
        set row [list $rank $slack [$end path_group_name] [plain_name $start] [unit_of $start] \
                     [plain_name $stop] [unit_of $stop] [lindex [split [get_full_name $stop] /] end]]
        puts $out [join $row \t]
        puts [format "WORST %s %s %s %2d %7s %-8s %s (%s) -> %s (%s)" $corner $mode \
                  [expr {$side eq "max" ? "setup" : "hold"}] $rank $slack [lindex $row 2] \
                  [lindex $row 3] [lindex $row 4] [lindex $row 5] [lindex $row 6]]
    }
    close $out
}

# Every endpoint's slack, for a comparison endpoint by endpoint.
proc all_endpoints {side mode file} {
    set out [open $file w]
    foreach end [find_timing_paths -path_delay $side -scenes $mode -group_path_count 10000000 -endpoint_path_count 1] {
        puts $out [format "%s\t%.2f" [string map {\\ {}} [get_full_name [$end pin]]] [expr {[$end slack] * 1e12}]]
    }
    close $out
}

# Worst slack of each path group, to hold against the sign-off reports.
proc group_worst {side mode} {
    global corner
    foreach group [sta::path_group_names] {
        set ends [find_timing_paths -path_delay $side -scenes $mode -path_group [list $group] -group_path_count 1]
        if {[llength $ends]} {
            puts [format "GROUP %s %s %s %-10s %.1f" $corner $mode \
                      [expr {$side eq "max" ? "setup" : "hold"}] $group [expr {[[lindex $ends 0] slack] * 1e12}]]
        }
    }
}

if {$corner eq "SS"} {
    worst_endpoints max func 10 $out_dir/setup_SS_func.tsv
    all_endpoints max func $out_dir/setup_SS_func_all.tsv
    group_worst max func
    group_worst min func
    report_checks -path_delay max -scenes func -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out_dir/setup_SS_func_worst.rpt
} else {
    foreach mode {func shift} {
        worst_endpoints min $mode 10 $out_dir/hold_FF_$mode.tsv
        all_endpoints min $mode $out_dir/hold_FF_${mode}_all.tsv
        group_worst min $mode
    }
    report_checks -path_delay min -scenes func -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out_dir/hold_FF_func_worst.rpt
    report_checks -path_delay min -scenes shift -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out_dir/hold_FF_shift_worst.rpt
}
report_parasitic_annotation > $out_dir/annotation_$corner.rpt
