# ============================================================================
# eco1_report.tcl : final timing of the ECO by mode and corner
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage eco
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set corner_names {slow SS fast FF}
foreach {scene mode role} $scenes {
    foreach clock {clk_ch clk_fab} {
        set line [format "ECO timing %-5s %s %-7s" $mode [dict get $corner_names $role] $clock]
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -scenes $scene -path_group $clock \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            set worst [get_property [lindex $ends 0] slack]
            set failing 0
            foreach end $ends {
                if {[get_property $end slack] < 0} {
                    incr failing
                }
            }
            append line [format " %s wns %7.1f ps failing %d" [expr {$side eq "max" ? "setup" : "hold"}] $worst $failing]
        }
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

puts [format "ECO limits slew %d load %d fanout %d pins over, all scenes" [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# ----------------------------------------------------------------------------
# Sizes of the new cells
# ----------------------------------------------------------------------------

# Each new cell whose final size differs from that of the patched netlist
source $build_dir/eco1_edits.tcl
set block [ord::get_db_block]
set new_entries [concat $eco_cells $eco_registers $eco_gates]
set sized 0
foreach entry $new_entries {
    lassign $entry name master_name
    set size [[[$block findInst $name] getMaster] getName]
    if {$size ne $master_name} {
        puts "ECO final size $name $master_name to $size"
        incr sized
    }
}
puts "ECO final sizes: $sized of [llength $new_entries] new cells differ from the patched netlist"
