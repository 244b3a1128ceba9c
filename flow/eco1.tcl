# ============================================================================
# eco1.tcl : saturation flags patched into the released routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]
set ::clock_tree_built 1

# The ECO's constraints name the new synchronisers, so they are read once
# the cells are in.
read_db $build_dir/start.odb
foreach {scene mode role} $scenes {
    set_mode $scene
    define_scene $scene -mode $scene -liberty [set ${role}_liberty_files]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build_dir/reports

# The edit list that scripts/eco_cone.py wrote from the patched netlist
source $build_dir/eco1_edits.tcl

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------

set fillers [take_fillers $block]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells of the patch
# ----------------------------------------------------------------------------

set added {}
foreach entry [concat $eco_cells $eco_registers $eco_gates] {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}

# The changed registers leave their old data nets, whose dead logic goes
# below.
set old_nets {}
foreach name $eco_changed {
    set iterm [[eco_inst $block $name] findITerm D]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
}

# Clock and scan enable pins wait for the placement.
set deferred {}
foreach connection $eco_connections {
    lassign $connection name pin source
    set iterm [[eco_inst $block $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    if {[lindex $source 0] in {clock scan_enable}} {
        lappend deferred [list $iterm $source]
        continue
    }
    $iterm connect [eco_source_net $block $source]
}

read_constraints

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

lassign [remove_dead_logic $block $old_nets] removed touched_nets
foreach {master count} [count_by_master $removed] {
    puts "ECO removed $count $master"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, and the
# legalizer moves it to free sites nearby. Every start cell stays locked.
place_near_connections $block $added

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------------

# The new gate hangs on the leaf of the nearer equalizer output gate, whose
# enable it shares in part, and takes that gate's scan enable. Flip-flops
# on a clock port take the nearest leaf of that clock's tree.
set output_gates {}
foreach reader {0 1} {
    lappend output_gates [$block findInst u_datapath.u_equalizer$reader.u_output_gate.u_icg]
}
set leaves [clock_leaves $block]

foreach entry $deferred {
    lassign $entry iterm source
    set inst [$iterm getInst]
    switch -- [lindex $source 0] {
        clock {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate [nearest $inst $output_gates]
                set net [[$gate findITerm CLK] getNet]
            } else {
                set net [nearest_net $inst [dict get $leaves [lindex $source 1]]]
            }
        }
        scan_enable {
            set gate [nearest $inst $output_gates]
            set net [[$gate findITerm SE] getNet]
        }
    }
    $iterm connect $net
    puts "ECO [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each new flip-flop, or synchroniser pair, goes into the shortest chain of
# its clock, between the two neighbours that lengthen the chain least.
# Length is the count of flip-flops, so the chains stay as balanced as the
# flow left them.
set chains [trace_scan_chains $block]
foreach group [scan_groups $block $eco_registers] {
    set chains [insert_into_chain $block $chains $group]
}
foreach chain $chains {
    puts "ECO chain [dict get $chain index] [dict get $chain clock] length [llength [dict get $chain flops]]"
}

# ----------------------------------------------------------------------------
# Sizes of the new logic
# ----------------------------------------------------------------------------

# The cones come with the sizes that synthesis gave them for the patched
# netlist, where a cell may have driven far more than it does here. Each new
# logic cell starts at the smallest size of its function and threshold
# voltage, and repair then enlarges those whose slew, load or fanout needs
# it, with the start's cells and nets held. Setup repair on extracted wires
# may enlarge them further.
set logic_cells {}
set logic_nets {}
foreach entry $eco_cells {
    set inst [eco_inst $block [lindex $entry 0]]
    lappend logic_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set logic_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach inst $logic_cells {
    set smallest [smallest_equivalent [[$inst getMaster] getName]]
    if {$smallest ne [[$inst getMaster] getName]} {
        replace_cell [$inst getName] $smallest
    }
}

set present {}
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
set held [hold_all_but $block $logic_cells $logic_nets]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
release $held

foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
        lappend added $inst
        puts "ECO design buffer [$inst getName] [[$inst getMaster] getName]"
    }
}
set sized 0
foreach entry $eco_cells {
    lassign $entry name master_name
    set size [[[eco_inst $block $name] getMaster] getName]
    if {$size ne $master_name} {
        puts "ECO sized $name $master_name to $size"
        incr sized
    }
}
puts "ECO sized $sized of [llength $eco_cells] new logic cells"

foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
restore_fillers $block $fillers $added
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net on a new cell or a changed register, and every net that lost a
# pin to the dead logic, loses its wires and is routed again.
foreach inst $added {
    set touched_nets [dict merge $touched_nets [signal_nets $inst]]
}
foreach name $eco_changed {
    set touched_nets [dict merge $touched_nets [signal_nets [eco_inst $block $name]]]
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO cells added [llength $added], removed [llength $removed], nets routed again [dict size $touched_nets]"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco1.rpt
detailed_route -output_drc $build_dir/reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/eco1_antenna.rpt

save_stage routed
