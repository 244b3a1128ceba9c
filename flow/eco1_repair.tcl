# ============================================================================
# eco1_repair.tcl : setup and hold repair of the patch on extracted wires
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]
set ::clock_tree_built 1
load_stage routed
read_spef $build_dir/routed.spef

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set block [ord::get_db_block]
source $build_dir/eco1_edits.tcl

report_stage_timing eco1_extracted

# ----------------------------------------------------------------------------
# Changed paths
# ----------------------------------------------------------------------------

# Repair may size the new cells and buffer the data and scan nets on the
# pins of the new and changed cells, and nothing else: the start's cells,
# the changed registers among them, and other nets are held as they are,
# so that no path of the release gains a buffer or a new size. The clock
# and scan enable nets stay held too.
set new_cells {}
foreach entry [concat $eco_cells $eco_registers $eco_gates] {
    lappend new_cells [eco_inst $block [lindex $entry 0]]
}
set patch_cells $new_cells
foreach name $eco_changed {
    lappend patch_cells [eco_inst $block $name]
}
set patch_nets {}
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
            [[$iterm getMTerm] getName] in {CLK GCLK SE}} {
            continue
        }
        dict set patch_nets [$net getName] $net
    }
}
puts "ECO repair on [llength $patch_cells] cells and [dict size $patch_nets] nets"

set fillers [take_fillers $block]
set held [hold_all_but $block $new_cells $patch_nets]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins in ps, those of the flow's own last repairs: setup as on global
# routes, hold as in the extracted repair of the release.
set setup_margin 5
set hold_margin  12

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
repair_timing -setup -setup_margin $setup_margin
set after_setup {}
foreach inst [$block getInsts] {
    dict set after_setup [$inst getName] 1
}
repair_hold -hold_margin $hold_margin -hold_missed_only

# A cell that repair resized may overlap its neighbours, so it moves with
# the new buffers.
foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# New and resized cells
# ----------------------------------------------------------------------------

set touched {}
set hold_buffers {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend changed_cells $inst
    if {[dict exists $masters $name]} {
        puts "ECO resized $name [dict get $masters $name] to [[$inst getMaster] getName]"
    } elseif {[dict exists $after_setup $name]} {
        puts "ECO setup buffer $name [[$inst getMaster] getName]"
    } else {
        lappend hold_buffers $inst
    }
    set touched [dict merge $touched [signal_nets $inst]]
}

# Each hold buffer is counted by the endpoints that it serves: the pin
# name and whether the flip-flop is new, changed or of the start.
set classes {}
foreach inst $hold_buffers {
    set served [served_endpoints $inst]
    set class [lsort -unique [lmap iterm $served {endpoint_class $iterm $patch_cells}]]
    puts "ECO hold buffer [$inst getName] [[$inst getMaster] getName] serves [join [lmap iterm $served {
        string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] {, }]"
    dict incr classes [join $class " and "]
}
dict for {class count} $classes {
    puts "ECO hold buffers $count on $class"
}
puts "ECO repair added [llength $hold_buffers] hold buffers"

restore_fillers $block $fillers $changed_cells
check_placement -verbose

release $held

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO repair nets routed again [dict size $touched]"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco1_repair.rpt
detailed_route -output_drc $build_dir/reports/eco1_repair_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/eco1_repair_antenna.rpt

save_stage eco
