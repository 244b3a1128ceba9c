# ============================================================================
# trial.tcl : spare inverter pair wired into a net by metal alone
# ============================================================================

source [file join [file dirname [info script]] eco2_load.tcl]

load_layout $::env(TRIAL_START_DB) $::env(TRIAL_START_SPEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $build_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set start_slacks [scene_slacks]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Every cell's master and place, and a sign of every net's wire, so that
# the end can prove that no cell moved and tell which wires changed
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc wire_signs {block} {
    set signs {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signs [$net getName] ""
        } else {
            set box [$wire getBBox]
            dict set signs [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $signs
}

set start_places [cell_places $block]
set start_wires  [wire_signs $block]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set groups {}
for {set index 0} {[set first [$block findInst [format "spare_g%02d_inv_0" $index]]] ne "NULL"} {incr index} {
    set group [format "spare_g%02d" $index]
    set second [$block findInst ${group}_inv_1]
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    dict set groups $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
puts "TRIAL [dict size $groups] spare groups"

# ----------------------------------------------------------------------------
# Candidate nets
# ----------------------------------------------------------------------------

# A signal net of one driver and one to three loads, none of them a port,
# a macro, a clock gate, a dont_touch cell or a clock or scan pin, whose
# pins all lie within the radius of a group's inverter pair
set radius        [expr {10.0 * $dbu}]
set setup_minimum 300.0
set hold_minimum  20.0
set scan_pins     {SI SE}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [llength [$net getBTerms]] || [string match spare_* [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    set usable 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock] || [$inst isDoNotTouch]
            || [string match ICG* [$master getName]]} {
            set usable 0
            break
        }
        if {[$iterm isOutputSignal]} {
            if {$driver ne ""} {
                set usable 0
                break
            }
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in $scan_pins} {
                set usable 0
                break
            }
            lappend loads $iterm
        } else {
            set usable 0
            break
        }
    }
    if {!$usable || $driver eq "" || [llength $loads] < 1 || [llength $loads] > 3} {
        continue
    }

    set places [lmap iterm [concat [list $driver] $loads] {centre [$iterm getInst]}]
    set nearest ""
    dict for {group place} $groups {
        lassign $place gx gy
        set reach 0.0
        foreach pin_place $places {
            lassign $pin_place px py
            set reach [expr {max($reach, abs($px - $gx) + abs($py - $gy))}]
        }
        if {$reach <= $radius && ($nearest eq "" || $reach < $nearest_reach)} {
            set nearest $group
            set nearest_reach $reach
        }
    }
    if {$nearest eq ""} {
        continue
    }

    set pin [sta::find_pin [pin_name $driver]]
    if {[sta::is_clock $pin]} {
        continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $setup < $setup_minimum || $hold < $hold_minimum} {
        continue
    }
    lappend candidates [list $nearest_reach [$net getName] $nearest [llength $loads] $setup $hold]
}
set candidates [lsort -real -index 0 $candidates]
puts [format "TRIAL %d candidate nets within %.1f um of a pair, setup slack %.0f ps and hold slack %.0f ps or more" \
          [llength $candidates] [expr {$radius / $dbu}] $setup_minimum $hold_minimum]
if {![llength $candidates]} {
    error "no net meets the trial's conditions"
}
foreach candidate [lrange $candidates 0 4] {
    lassign $candidate reach name group count setup hold
    puts [format "TRIAL candidate %-44s %s reach %5.2f um loads %d setup %7.1f ps hold %6.1f ps" \
              $name $group [expr {$reach / $dbu}] $count $setup $hold]
}

# ----------------------------------------------------------------------------
# Chosen net
# ----------------------------------------------------------------------------

# The nearest candidate; each path through it then has its own slack at
# every scene, which the choice prints.
lassign [lindex $candidates 0] reach net_name group
set net    [$block findNet $net_name]
set first  [$block findInst ${group}_inv_0]
set second [$block findInst ${group}_inv_1]
set tie    [[$first findITerm A] getNet]
set driver ""
set loads  {}
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    } else {
        lappend loads $iterm
    }
}
puts [format "TRIAL chosen net %s, driver %s (%s), loads %s, %.2f um from %s" $net_name [pin_name $driver] \
          [[[$driver getInst] getMaster] getName] [join [lmap iterm $loads {pin_name $iterm}] ", "] \
          [expr {$reach / $dbu}] $group]
proc path_slacks {label pin} {
    foreach {scene side} {func_slow max shift_slow max func_slow min func_fast min shift_slow min shift_fast min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene] 0]
        set word [expr {$side eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts [format "TRIAL %s %-10s %s no timed path" $label $scene $word]
        } else {
            puts [format "TRIAL %s %-10s %-5s %8.2f ps to %s" $label $scene $word [get_property $path slack] \
                      [get_full_name [get_property $path endpoint]]]
        }
    }
}
path_slacks start [sta::find_pin [pin_name $driver]]
puts "TRIAL spare pair ${group}_inv_0 and ${group}_inv_1 ([[$first getMaster] getName]), inputs on [$tie getName]"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The pair and its tie net are dont_touch, which forbids a new connection,
# so the mark is cleared for the edit and set again after the route.
set marked {}
foreach object [list $first $second $tie] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend marked $object
    }
}

global_route -start_incremental

[$first findITerm A] disconnect
[$second findITerm A] disconnect
set inverted [odb::dbNet_create $block ${group}_inverted]
set restored [odb::dbNet_create $block ${group}_restored]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $restored
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The chosen net, the tie net that lost two pins, and the two new nets
set touched [list $net $tie $inverted $restored]
foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "TRIAL nets routed again [llength $touched]: [join [lmap touched_net $touched {$touched_net getName}] {, }]"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_trial.rpt
set drc_report $build_dir/reports/trial_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/trial_antenna.rpt

foreach object $marked {
    $object setDoNotTouch 1
}

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        }
    }
    close $file
}
puts "TRIAL DRC markers $markers after the detailed route"

# ----------------------------------------------------------------------------
# Cells and wires against the start
# ----------------------------------------------------------------------------

set end_places [cell_places $block]
set added 0
set removed 0
set moved 0
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        incr added
    } elseif {[dict get $start_places $name] ne $place} {
        incr moved
    }
}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        incr removed
    }
}
puts "TRIAL cells added $added, removed $removed, moved or changed $moved"

set changed {}
dict for {name sign} [wire_signs $block] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $sign} {
        lappend changed $name
    }
}
puts "TRIAL wires changed on [llength $changed] nets: [join $changed {, }]"

if {$added || $removed || $moved} {
    error "the trial added, removed or moved a cell"
}
if {$markers} {
    error "the detailed route left $markers DRC markers"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The netlist leaves out fillers and taps, as the level's does.
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical_masters [$master getName] 1
    }
}
write_db  $final_dir/tdmr.odb
write_def $final_dir/tdmr.def
write_verilog -remove_cells [dict keys $physical_masters] $final_dir/tdmr.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
path_slacks final [sta::find_pin ${group}_inv_1/Y]
set final_slacks [scene_slacks]
foreach {scene mode role} $scenes {
    puts [format "TRIAL %-10s setup %8.2f to %8.2f ps, hold %7.2f to %7.2f ps" $scene \
              [dict get $start_slacks $scene setup] [dict get $final_slacks $scene setup] \
              [dict get $start_slacks $scene hold] [dict get $final_slacks $scene hold]]
}
puts [format "TRIAL limits slew %d load %d fanout %d pins over" [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
