# ============================================================================
# check_views_timing.tcl : timer sessions of the hand-off view checks
# ============================================================================

if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow thresholds.tcl]

set_thread_count 4

set session $::env(VIEWS_SESSION)
set corner  $::env(VIEWS_CORNER)

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

switch -- $corner {
    slow    { set libraries $liberty_files }
    fast    { set libraries [string map {_SS_ _FF_} $liberty_files] }
    default { error "VIEWS_CORNER is slow or fast, not $corner" }
}

foreach lef $lef_files {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}

# The constraints derate the memories by this role, and count the port
# budgets from the propagated tree.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst setup and hold slack of each timed port, with the time that its
# budget is counted from: the arrival at an input port, the required time at
# an output port.
proc report_ports {} {
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        foreach side {max min} {
            set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port \
                          -path_delay $side -sort_by_slack]
            if {![llength $ends]} {
                puts "PORT $name $side none"
                continue
            }
            set end [lindex $ends 0]
            if {$input} {
                set reference ""
                foreach point [get_property $end points] {
                    if {[get_full_name [get_property $point pin]] eq $name} {
                        set reference [get_property $point arrival]
                        break
                    }
                }
                if {$reference eq ""} {
                    error "the worst $side path from $name does not show the port"
                }
            } else {
                set reference [sta::time_sta_ui [$end data_required_time]]
            }
            puts [format "PORT %s %s %.3f %.3f" $name $side [get_property $end slack] $reference]
        }
    }
}

# Every line of a command's output, so that a warning can be judged.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    foreach line [split [string trimright $text \n] \n] {
        puts "SAID $line"
    }
    if {$failed} {
        error $message
    }
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

switch -- $session {
    flat {
        # Parasitics before the constraints, as at sign-off, so that the
        # mean arrival is taken on the routed tree.
        read_verilog $::env(VIEWS_NETLIST)
        link_design tdmr
        read_spef $::env(VIEWS_SPEF)
        read_sdc $::env(VIEWS_SDC)
        report_ports
    }
    model {
        read_lef $::env(VIEWS_LEF)
        read_liberty $::env(VIEWS_LIBERTY)
        read_verilog $::env(VIEWS_WRAPPER)
        link_design tdmr_top
        # The wrapper has none of the block's registers, so the constraints
        # on them match nothing here and the budgets count from the clock
        # edge at the port.
        read_sdc $::env(VIEWS_SDC)
        report_ports
    }
    annotation {
        read_verilog $::env(VIEWS_NETLIST)
        link_design tdmr
        captured [list read_spef $::env(VIEWS_SPEF)]
        captured {report_parasitic_annotation}
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        set kind ""
        foreach line [split $text \n] {
            if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
                set kind [expr {$partial eq "" ? "UNANNOTATED" : "PARTIAL"}]
                continue
            }
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set net [[sta::find_pin $name] net]
            set net_name -
            set loads 0
            if {$net ne "NULL"} {
                set net_name [get_full_name $net]
                foreach other [get_pins -quiet -of_objects $net] {
                    if {[get_property $other direction] ne "output"} {
                        incr loads
                    }
                }
                incr loads [llength [get_ports -quiet -of_objects $net]]
            }
            puts "$kind $name net $net_name loads $loads"
        }
    }
    constraints {
        read_verilog $::env(VIEWS_NETLIST)
        link_design tdmr
        captured [list read_sdc $::env(VIEWS_SDC)]
    }
    default {
        error "VIEWS_SESSION is flat, model, annotation or constraints, not $session"
    }
}

puts "SESSION END $session $corner"

} message]} {
    puts "SESSION ERROR $message"
    exit 1
}
