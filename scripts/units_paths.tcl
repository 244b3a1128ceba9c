# ============================================================================
# units_paths.tcl : wire and setup slack of the AFE sample and phase paths
# ============================================================================

# UNITS_DB names the routed database, UNITS_SPEF its slow parasitics and
# FLOW_SDC the functional constraints.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach library $liberty_files {
    read_liberty $library
}
read_db $::env(UNITS_DB)
read_spef $::env(UNITS_SPEF)

set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match {SDF*} [$master getName]] ||
                  [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]}]
}

# Nets reached from the start nets through logic and buffers, up to the
# next flip-flops, clock gates or memories, and those flip-flops. The scan
# chains are not followed.
proc cone {start_nets} {
    set nets {}
    set ends {}
    set queue $start_nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
                continue
            }
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                dict set ends [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list [dict keys $nets] [dict keys $ends]]
}

proc output_nets {pattern} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

proc port_nets {pattern} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

proc wire_length {nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keeps the nets of a cone that lead to one of the named flip-flops.
proc nets_toward {nets pattern} {
    set kept {}
    foreach net $nets {
        lassign [cone [list $net]] ahead ends
        foreach name $ends {
            if {[string match $pattern $name]} {
                lappend kept $net
                break
            }
        }
    }
    return $kept
}

proc worst_slack {from to} {
    set ends [list -to $to]
    if {[llength $from]} {
        lappend ends -from $from
    }
    set paths [find_timing_paths -path_delay max {*}$ends -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc show {segment nets ends slack} {
    set groups [lsort -unique [lmap name $ends {lindex [split $name "\\\["] 0}]]
    puts [format "PATH %-34s nets %4d wire %7.1f um slack %6s ps ends %s" \
              $segment [llength $nets] [wire_length $nets] $slack [join $groups " "]]
}

# ----------------------------------------------------------------------------
# Sample path
# ----------------------------------------------------------------------------

set sample_ports  [get_ports {afe_sample0[*] afe_sample1[*]}]
set sample_flops  [get_cells {u_input.sample*}]
set history_flops [get_cells {u_datapath.u_deskew*.history*}]
set line_flops    [get_cells {u_datapath.u_deskew*.line*}]
set deskew_flops  [concat $history_flops $line_flops]
set product_flops [get_cells {u_datapath.u_equalizer*.product*}]

lassign [cone [port_nets {afe_sample*}]] nets ends
show "pins to sample flip-flops" $nets $ends [worst_slack $sample_ports $sample_flops]
set path_nets $nets

lassign [cone [output_nets {u_input.sample*}]] nets ends
show "sample flip-flops to deskew" $nets $ends [worst_slack $sample_flops $deskew_flops]
lappend path_nets {*}$nets

# Inside the deskew store the history reaches the line through the delay
# multiplexer. Only the nets that lead to the line belong to the path.
set nets [nets_toward [lindex [cone [output_nets {u_datapath.u_deskew*.history*}]] 0] {*.line*}]
show "deskew history to line" $nets {} [worst_slack $history_flops $line_flops]
lappend path_nets {*}$nets

# Line outputs, with their buffers, up to the first cells of the multipliers
set nets {}
foreach net [output_nets {u_datapath.u_deskew*.line*}] {
    lappend nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
show "line to equalizer inputs" $nets {} [worst_slack $line_flops $product_flops]
lappend path_nets {*}$nets

set path_nets [lsort -unique $path_nets]
puts [format "PATH %-34s nets %4d wire %7.1f um" "pins to equalizer inputs" \
          [llength $path_nets] [wire_length $path_nets]]

lassign [cone [output_nets {u_datapath.u_deskew*.line*}]] nets ends
show "line through the multipliers" $nets $ends [worst_slack $line_flops $product_flops]

# ----------------------------------------------------------------------------
# Phase-code path
# ----------------------------------------------------------------------------

# Only the phase-code flip-flops drive these ports.
set phase_ports [get_ports {afe_phase0[*] afe_phase1[*]}]
lassign [cone [output_nets {u_datapath.u_timing_loop*.phase\\\[*}]] nets ends
show "phase flip-flops to pins" $nets $ends [worst_slack {} $phase_ports]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

set microns [expr {double([$block getDbUnitsPerMicron])}]

proc centre_of {pattern} {
    global microns
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $microns}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $microns}]
            incr count
        }
    }
    return [format "%4d at %6.1f %6.1f um" $count [expr {$x / $count}] [expr {$y / $count}]]
}

foreach {label pattern} {
    "sample flip-flops"   {u_input.sample*}
    "deskew0 history"     {u_datapath.u_deskew0.history*}
    "deskew1 history"     {u_datapath.u_deskew1.history*}
    "deskew0 line"        {u_datapath.u_deskew0.line*}
    "deskew1 line"        {u_datapath.u_deskew1.line*}
    "equalizer0 products" {u_datapath.u_equalizer0.product*}
    "equalizer1 products" {u_datapath.u_equalizer1.product*}
    "phase0 flip-flops"   {u_datapath.u_timing_loop0.phase\\\[*}
    "phase1 flip-flops"   {u_datapath.u_timing_loop1.phase\\\[*}
} {
    puts [format "PLACE %-20s %s" $label [centre_of $pattern]]
}

foreach pattern {afe_sample* afe_phase*} {
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
            set x [expr {[$box xMin] / $microns}]
        }
    }
    set ys [lsort -real $ys]
    puts [format "PLACE %-20s %4d at %6.1f %6.1f-%.1f um" $pattern [llength $ys] $x [lindex $ys 0] [lindex $ys end]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -from $sample_ports -to $sample_flops -digits 1
report_checks -path_delay max -from $sample_flops -to $deskew_flops -digits 1
report_checks -path_delay max -from $history_flops -to $line_flops -digits 1
report_checks -path_delay max -from $line_flops -to $product_flops -digits 1
report_checks -path_delay max -to $phase_ports -digits 1
