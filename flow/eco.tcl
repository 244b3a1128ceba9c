# ============================================================================
# eco.tcl : hold repair on extracted wires, incremental route
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage routed
read_spef $build_dir/routed.spef

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

report_stage_timing extracted

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------

# Stitching the chains again after placement leaves the buffers that fed
# only scan inputs without a load. The repair of the placement stage takes
# out most of them, and the rest go here, where removing a cell moves no
# other. Removing it at the placement stage moved the later repairs as far
# as a new seed does (run release-1.0).
source [file join [file dirname [info script]] chains.tcl]
set feeding_nets [remove_unloaded [ord::get_db_block]]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The route stage repairs hold to its margin on global routes, and a few
# ends lose up to 5 ps of it in detailed routing. They are repaired here on
# the extracted wires, to 2 ps more than the route stage's margin, because
# sign-off counts the port budgets from another register near the mean
# arrival and read the port paths up to 2 ps worse (run hold-01). Only new
# and resized cells move.
set hold_margin 12

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net on a new or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $feeding_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

save_stage eco
