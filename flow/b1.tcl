# ============================================================================
# b1.tcl : revision B1 wired from revision B's spares
# ============================================================================

source [file join [file dirname [info script]] eco2_load.tcl]

load_layout $::env(B1_START_DB) $::env(B1_START_SPEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $build_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set start_slacks [scene_slacks]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Every cell's master, place and pins, and a sign of every net's wire, so
# that the end can prove that no cell moved and list the wires that changed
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

proc pin_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $nets
}

set start_places [cell_places $block]
set start_wires  [wire_signs $block]
set start_pins   [pin_nets $block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Names are matched without the escapes that bus indices carry.
proc find_inst {pattern} {
    set found [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {$inst getName} else continue
    }]]
    if {[llength $found] != 1} {
        error "expected one cell matching $pattern, found [llength $found]: $found"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        return ""
    }
    error "[$net getName] has no driver"
}

proc master_is {inst pattern} {
    return [string match $pattern [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Saturation flags and their clock gate
set flags [list [find_inst {u_datapath.u_saturation.saturated?0?*}] \
                [find_inst {u_datapath.u_saturation.saturated?1?*}]]
set flag_gate   [find_inst u_datapath.u_saturation.u_gate.u_icg]
set gated_clock [pin_net $flag_gate GCLK]
foreach flag $flags {
    if {[pin_net $flag CLK] ne $gated_clock} {
        error "[$flag getName] is not on the flags' gated clock"
    }
}

# The apply-or-reset term: the input of the flag gate's enable OR that also
# enables the coefficient registers' clock gate
set coefficient_gate [find_inst u_datapath.u_coefficients0.u_gate.u_icg]
set enable_or [driver_of [pin_net $flag_gate ENA]]
set load ""
foreach iterm [$enable_or getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [pin_net $coefficient_gate ENA]} {
        set load [$iterm getNet]
    }
}
if {$load eq ""} {
    error "no input of [$enable_or getName] enables [$coefficient_gate getName]"
}

# A register read of STATUS: the AND of the register read with the decode of
# address bits 3:2 equal to 1, built from the input buffers of ahb_haddr[2]
# and ahb_haddr[3]
proc port_buffer_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || ![master_is [[lindex $loads 0] getInst] BUF*]} {
        error "$port has no input buffer of its own"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

proc and_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [master_is $inst AND2*]} {
            lappend found $inst
        }
    }
    return $found
}

set address2 [port_buffer_net {ahb_haddr[2]}]
set address3 [port_buffer_net {ahb_haddr[3]}]
set status_address ""
foreach inst [and_loads $address2] {
    foreach other {A B} {
        set net [pin_net $inst $other]
        if {$net ne $address2 && [driver_of $net] ne "" && [master_is [driver_of $net] INV*]
            && [pin_net [driver_of $net] A] eq $address3} {
            set status_address [pin_net $inst Y]
        }
    }
}
if {$status_address eq ""} {
    error "no decode of STATUS from ahb_haddr\[3:2\]"
}
set status_reads [and_loads $status_address]
if {[llength $status_reads] != 1} {
    error "[$status_address getName] feeds [llength $status_reads] AND gates, not one"
}
set status_read [pin_net [lindex $status_reads 0] Y]

set read_data7 [find_inst {u_ahb.ahb_hrdata?7?*}]

puts "B1 flags [join [lmap flag $flags {$flag getName}] {, }] on [$gated_clock getName]"
puts "B1 apply or reset [$load getName], driven by [[driver_of $load] getName]"
puts "B1 STATUS read [$status_read getName], driven by [[driver_of $status_read] getName]"

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Each gate of the change, in the order in which it takes a spare: its kind
# and the signal on each pin. A signal is an existing net, or a new net
# b1_NAME that the gate named as its driver makes. The flags keep a value
# while the second settling flip-flop shows one of the first two active
# edges after an apply or a reset, and STATUS bit 7 ORs in the STATUS read.
set signals [dict create load $load gated_clock $gated_clock status_read $status_read \
                 flag0_next [pin_net [lindex $flags 0] D] flag0_clear [pin_net [lindex $flags 0] QN] \
                 flag1_next [pin_net [lindex $flags 1] D] flag1_clear [pin_net [lindex $flags 1] QN] \
                 read_data7_next [pin_net $read_data7 D]]

set gates {
    settle_first  dff   {CLK gated_clock D b1_load_inverted}                        {QN b1_settle_first}
    settle_second dff   {CLK gated_clock D b1_settle_second_inverted}               {QN b1_settling}
    load_invert   inv   {A load}                                                    {Y b1_load_inverted}
    settle_nor    nor2  {A load B b1_settle_first}                                  {Y b1_settle_second_inverted}
    flag0_invert  inv   {A flag0_next}                                              {Y b1_flag0_next_inverted}
    flag0_hold    aoi21 {A1 b1_settling A2 flag0_clear B b1_flag0_next_inverted}    {Y b1_flag0_next}
    flag1_invert  inv   {A flag1_next}                                              {Y b1_flag1_next_inverted}
    flag1_hold    aoi21 {A1 b1_settling A2 flag1_clear B b1_flag1_next_inverted}    {Y b1_flag1_next}
    status_nor    nor2  {A read_data7_next B status_read}                           {Y b1_read_data7_inverted}
    status_invert inv   {A b1_read_data7_inverted}                                  {Y b1_read_data7_next}
}

# Loads that move from an old net to a new one
set moved_loads [list [lindex $flags 0] D b1_flag0_next [lindex $flags 1] D b1_flag1_next \
                      $read_data7 D b1_read_data7_next]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while its output is open. Each gate takes the free spare
# of its kind nearest to the cells that it joins, counted from the cells
# already placed in the plan.
proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

set free {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] && $kind ne "tie"
        && [[spare_output $inst] getNet] eq "NULL"} {
        dict lappend free $kind $inst
    }
}

set anchors [dict create]
foreach {name kind inputs outputs} $gates {
    foreach {pin signal} $inputs {
        if {[dict exists $signals $signal]} {
            set net [dict get $signals $signal]
            set driver [driver_of $net]
            if {$signal eq "gated_clock"} {
                dict lappend anchors $name [centre $flag_gate]
            } elseif {$driver ne ""} {
                dict lappend anchors $name [centre $driver]
            }
        }
    }
}
dict lappend anchors flag0_hold [centre [lindex $flags 0]]
dict lappend anchors flag1_hold [centre [lindex $flags 1]]
dict lappend anchors status_invert [centre $read_data7]

set spares {}
foreach {name kind inputs outputs} $gates {
    set places [dict get $anchors $name]
    set output [lindex $outputs 1]
    foreach {other other_kind other_inputs other_outputs} $gates {
        if {![dict exists $spares $other]} {
            continue
        }
        set joined [expr {[lindex $other_outputs 1] in [dict values $inputs]}]
        if {$joined || $output in [dict values $other_inputs]} {
            lappend places [centre [dict get $spares $other]]
        }
    }
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] x y
        set reach 0.0
        foreach place $places {
            lassign $place px py
            set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
        }
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind for $name"
    }
    dict set spares $name $best
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    puts [format "B1 gate %-14s %-6s %-22s reach %5.2f um" $name $kind [$best getName] [expr {$best_reach / $dbu}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Spare gates and their tie nets are dont_touch, which forbids a new
# connection, so the mark is cleared for the edit and set again after the
# route. The spare flip-flops keep SE and SI on their tie net.
set marked {}
set touched {}
dict for {name inst} $spares {
    foreach object [list $inst] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
}

global_route -start_incremental

foreach {name kind inputs outputs} $gates {
    lassign $outputs pin signal
    dict set signals $signal [odb::dbNet_create $block $signal]
}

foreach {name kind inputs outputs} $gates {
    set inst [dict get $spares $name]
    foreach {pin signal} [concat $inputs $outputs] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old isDoNotTouch]} {
                $old setDoNotTouch 0
                lappend marked $old
            }
            lappend touched $old
            $iterm disconnect
        }
        set net [dict get $signals $signal]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend marked $net
        }
        lappend touched $net
        $iterm connect $net
    }
}

foreach {inst pin signal} $moved_loads {
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    set net [dict get $signals $signal]
    lappend touched $net
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Spare flip-flops on a clock gate's feed
# ----------------------------------------------------------------------------

# A spare flip-flop left on a leaf that feeds clock gates has its clock up
# to 108 ps before the registers around it, so each such spare moves to
# the clock net of its nearest register.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![master_is $inst ICG*]
        && ![string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"
        && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend registers $inst
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_dff_\d+$} [$inst getName]] || [[spare_output $inst] getNet] ne "NULL"} {
        continue
    }
    set leaf [pin_net $inst CLK]
    set feeds_gates 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [master_is [$iterm getInst] ICG*]} {
            set feeds_gates 1
        }
    }
    if {!$feeds_gates} {
        continue
    }
    lassign [centre $inst] x y
    set nearest ""
    foreach register $registers {
        lassign [centre $register] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $register
            set nearest_distance $distance
        }
    }
    set target [pin_net $nearest CLK]
    lappend touched $leaf $target
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $target
    dict set spares clock_[$inst getName] $inst
    puts [format "B1 spare %s from %s to %s, the clock of %s at %.2f um" [$inst getName] [$leaf getName] \
              [$target getName] [$nearest getName] [expr {$nearest_distance / $dbu}]]
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "B1 nets routed again [llength $touched]: [join [lsort [lmap net $touched {$net getName}]] {, }]"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_b1.rpt
set drc_report $build_dir/reports/b1_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/b1_antenna.rpt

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
puts "B1 DRC markers $markers after the detailed route"

# ----------------------------------------------------------------------------
# Cells, pins and wires against the start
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
puts "B1 cells added $added, removed $removed, moved or changed $moved"

set end_pins [pin_nets $block]
set reconnected {}
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend reconnected $name
    }
}
puts "B1 nets with other pins [llength $reconnected]: [join $reconnected {, }]"

foreach net $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts [format "B1 net %-30s pins %3d length %7.2f um" [$net getName] [llength [$net getITerms]] $length]
}

set changed {}
dict for {name sign} [wire_signs $block] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $sign} {
        lappend changed $name
    }
}
set untouched [lmap name $changed {if {$name in $reconnected} continue else {set name}}]
puts "B1 wires changed on [llength $changed] nets, [llength $untouched] of them not reconnected: [join $untouched {, }]"

if {$added || $removed || $moved} {
    error "the change added, removed or moved a cell"
}
if {$markers} {
    error "the detailed route left $markers DRC markers"
}

# ----------------------------------------------------------------------------
# Database and final views
# ----------------------------------------------------------------------------

write_db $build_dir/b1.odb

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

foreach {name kind inputs outputs} $gates {
    set inst [dict get $spares $name]
    set pin [sta::find_pin [$inst getName]/[lindex $outputs 0]]
    foreach {scene side} {func_slow max func_fast min func_slow min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene] 0]
        set word [expr {$side eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts [format "B1 path %-14s %-10s %-5s no timed path" $name $scene $word]
        } else {
            puts [format "B1 path %-14s %-10s %-5s %8.2f ps to %s" $name $scene $word [get_property $path slack] \
                      [get_full_name [get_property $path endpoint]]]
        }
    }
}

set final_slacks [scene_slacks]
foreach {scene mode role} $scenes {
    puts [format "B1 %-10s setup %8.2f to %8.2f ps, hold %7.2f to %7.2f ps" $scene \
              [dict get $start_slacks $scene setup] [dict get $final_slacks $scene setup] \
              [dict get $start_slacks $scene hold] [dict get $final_slacks $scene hold]]
}
puts [format "B1 limits slew %d load %d fanout %d pins over" [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
