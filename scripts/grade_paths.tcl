# ============================================================================
# grade_paths.tcl : setup endpoints of a layout at another clock, by unit
# ============================================================================

# GRADE_DB=database, GRADE_SPEF=slow parasitics, GRADE_SDC=functional
# constraints, GRADE_OUT=folder. Times in ps. Times one layout at the slow
# corner in the functional mode with the given constraints, and writes for
# each unit the endpoints that fail, their worst and total slack, and the
# depth, cell mix and wire share of the unit's worst path.

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(GRADE_DB)
set spef     $::env(GRADE_SPEF)
set sdc      $::env(GRADE_SDC)
set out_dir  $::env(GRADE_OUT)
file mkdir $out_dir

foreach library $liberty_files {
    read_liberty $library
}
read_db $database
read_spef $spef

set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $sdc

# The port budgets ask for clock arrivals while the constraints are read,
# and the timer then keeps the nets' reduced models from before the port
# loads were set, so the parasitics are read once more.
read_spef $spef

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The unit of an endpoint is the instance path of its register without the
# register's own name, with generate indices folded (g_lane[3] -> g_lane[*]),
# so that the copies of one unit count together. A port is its own unit.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port:[regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
    }
    set instance [string map {\\ {}} [file dirname [get_full_name $pin]]]
    regsub {\.[^.]*$} $instance {} unit
    if {$unit eq $instance} {
        return top
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

# The family of a cell: its master without the library suffix and drive.
proc family_of {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} name
    regsub {x[0-9p]+(f)?$} $name {} name
    return $name
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set total_ends [llength $ends]
array set failing {}
array set worst {}
array set tns {}
array set worst_path {}
array set count {}
foreach end $ends {
    set pin   [get_property $end endpoint]
    set unit  [unit_of $pin]
    set group [$end path_group_name]
    set key   "$group $unit"
    set slack [expr {[$end slack] * 1e12}]
    if {![info exists count($key)]} {
        set count($key) 0
        set failing($key) 0
        set tns($key) 0.0
        set worst($key) $slack
        set worst_path($key) $end
    }
    incr count($key)
    if {$slack < 0} {
        incr failing($key)
        set tns($key) [expr {$tns($key) + $slack}]
    }
    if {$slack < $worst($key)} {
        set worst($key) $slack
        set worst_path($key) $end
    }
}

# Depth, cell mix and the share of the data path in wires of a path.
proc path_profile {end} {
    set depth 0
    set mix {}
    set cell_ps 0.0
    set wire_ps 0.0
    set last_arrival ""
    set last_was_input 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last_arrival ne ""} {
            set step [expr {$arrival - $last_arrival}]
            if {[$pin is_top_level_port]} {
                set wire_ps [expr {$wire_ps + $step}]
            } elseif {[get_property $pin direction] eq "input"} {
                set wire_ps [expr {$wire_ps + $step}]
            } else {
                set cell_ps [expr {$cell_ps + $step}]
                set inst [get_cells -of_objects $pin]
                set master [get_property [get_property $inst liberty_cell] name]
                set family [family_of $master]
                dict incr mix $family
                incr depth
            }
        }
        set last_arrival $arrival
    }
    set sorted {}
    foreach {family n} [lsort -stride 2 -index 1 -integer -decreasing $mix] {
        lappend sorted "$family:$n"
    }
    return [list $depth [join $sorted ,] [format %.0f $cell_ps] [format %.0f $wire_ps]]
}

set out [open $out_dir/units.tsv w]
puts $out [join {group unit endpoints failing worst_ps tns_ps depth cell_ps wire_ps mix start end} \t]
set rows {}
foreach key [array names count] {
    lappend rows [list $key $worst($key)]
}
set all_failing 0
set all_tns 0.0
foreach row [lsort -real -index 1 $rows] {
    set key [lindex $row 0]
    lassign $key group unit
    set end $worst_path($key)
    lassign [path_profile $end] depth mix cell_ps wire_ps
    set start [string map {\\ {}} [get_full_name [get_property $end startpoint]]]
    set stop  [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
    incr all_failing $failing($key)
    set all_tns [expr {$all_tns + $tns($key)}]
    puts $out [join [list $group $unit $count($key) $failing($key) [format %.1f $worst($key)] \
                         [format %.1f $tns($key)] $depth $cell_ps $wire_ps $mix $start $stop] \t]
    if {$failing($key) > 0} {
        puts [format "UNIT %-7s %-48s fail %5d of %5d worst %7.1f tns %9.1f depth %2d cells %4s wires %4s %s" \
                  $group $unit $failing($key) $count($key) $worst($key) $tns($key) $depth $cell_ps $wire_ps $mix]
    }
}
close $out
puts [format "GRADE endpoints %d failing %d tns %.1f ps" $total_ends $all_failing $all_tns]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/worst.rpt

# ----------------------------------------------------------------------------
# Paths between units
# ----------------------------------------------------------------------------

# Worst path between the register groups of the plan's known risks: the
# equalized samples into the branch metrics, the path metrics around the
# ACS array and into the exchange. The length is the sum of the Manhattan
# distances between the path's pins.
proc pin_location {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
        return {}
    }
    return [$iterm getAvgXY]
}

set pairs {
    equalizer_to_branch_metric u_datapath.u_equalizer*.y*     u_datapath.u_branch_metric.*
    acs_to_acs                 u_datapath.u_acs.*            u_datapath.u_acs.*
    acs_to_exchange            u_datapath.u_acs.*            u_datapath.u_exchange.*
}
set units_per_um [[ord::get_db_block] getDbUnitsPerMicron]
foreach {label from to} $pairs {
    set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
    if {![llength $paths]} {
        puts "PAIR $label no path"
        continue
    }
    set path [lindex $paths 0]
    set length 0.0
    set last {}
    foreach point [get_property $path points] {
        set location [pin_location [get_property $point pin]]
        if {[llength $location] == 3 && [llength $last] == 3} {
            set length [expr {$length + abs([lindex $location 1] - [lindex $last 1]) + abs([lindex $location 2] - [lindex $last 2])}]
        }
        if {[llength $location] == 3} {
            set last $location
        }
    }
    lassign [path_profile $path] depth mix cell_ps wire_ps
    puts [format "PAIR %-26s slack %7.1f depth %2d length %6.1f um cells %4s wires %4s %s -> %s" $label \
              [expr {[$path slack] * 1e12}] $depth [expr {$length / $units_per_um}] $cell_ps $wire_ps \
              [string map {\\ {}} [get_full_name [get_property $path startpoint]]] \
              [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
}
