# ============================================================================
# hold_classes.tcl : hold endpoints by class, slack and buffers
# ============================================================================

# HOLD_STEP=slack, FLOW_BUILD holding tree.odb or cts.odb, HOLD_FROM=tree|cts
# HOLD_STEP=buffers, HOLD_DB=database, HOLD_OUT=folder of the tables

set step $::env(HOLD_STEP)
if {$step ni {slack buffers}} {
    error "HOLD_STEP is slack or buffers, not $step"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set memory_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set register_patterns {SDF* DFF* ICG* DHL* DLL* ASYNC*}
set scan_ports 16

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_memory {inst} {
    expr {[master_name $inst] in $::memory_masters}
}

proc is_register {inst} {
    set master [master_name $inst]
    foreach pattern $::register_patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return [is_memory $inst]
}

proc is_scan_flop {inst} {
    string match SDF* [master_name $inst]
}

# Names as the timer prints them, without the escapes that the netlist
# readers leave in the database.
proc plain {name} {
    string map {\\ {}} $name
}

proc pin_name {iterm} {
    plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The driver of a net as {port name} or {pin iterm}.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Single-input cells on a wire: buffers and inverters, repair buffers
# included.
proc is_repeater {inst} {
    if {[is_register $inst]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Clock of each register
# ----------------------------------------------------------------------------

# Walks from a clock pin back through tree buffers and clock gates to the
# port. Returns the port, the leaf that drives the pin and the first clock
# gate met, if any.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set leaf ""
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] type driver
        if {$type eq ""} {
            return [list "" $leaf $gate]
        }
        if {$type eq "port"} {
            return [list $driver $leaf $gate]
        }
        set inst [$driver getInst]
        if {$leaf eq ""} {
            set leaf [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input ne "NULL"} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
        } else {
            set input [repeater_input $inst]
        }
        if {$input eq "" || $input eq "NULL"} {
            return [list "" $leaf $gate]
        }
        set net [$input getNet]
    }
    return [list "" $leaf $gate]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The flip-flop or port that feeds a scan input, through repeaters.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] type driver
        if {$type eq ""} {
            return ""
        }
        if {$type eq "port"} {
            return $driver
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[repeater_input $inst] getNet]
    }
    return ""
}

proc trace_chains {block} {
    global chain_of position_of source_of
    array unset chain_of
    array unset position_of
    array unset source_of
    set next {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set source [scan_source [$inst findITerm SI]]
        if {$source ne "" && ![string match scan_in* $source]} {
            set source [$source getName]
        }
        set source_of([$inst getName]) $source
        dict lappend next $source [$inst getName]
    }
    for {set chain 0} {$chain < $::scan_ports} {incr chain} {
        set at "scan_in\[$chain\]"
        set position 0
        while {[dict exists $next $at]} {
            set followers [dict get $next $at]
            if {[llength $followers] != 1} {
                puts "HOLD warning: $at feeds [llength $followers] scan inputs"
            }
            set at [lindex $followers 0]
            if {[info exists chain_of($at)]} {
                break
            }
            set chain_of($at) $chain
            set position_of($at) $position
            incr position
        }
        puts "HOLD chain $chain length $position"
    }
}

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

proc memory_group {pin} {
    regsub {\[.*$} $pin {} bus
    switch -- $bus {
        raddr_in - waddr_in - addr_in { return address }
        wdata_in - wd_in { return data }
        wmask_in { return mask }
        default { return enable }
    }
}

# One row per endpoint: kind, key, clock, chain, position, source, leaf,
# source leaf and clock gate.
proc classify_endpoints {block} {
    global endpoint_row chain_of position_of source_of
    array unset endpoint_row
    trace_chains $block

    array set clock_of {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && ![is_memory $inst]} {
            set clock_of([$inst getName]) [clock_source [$inst findITerm CLK]]
        }
    }

    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set name [$inst getName]
        set pin_prefix [plain $name]
        if {[is_memory $inst]} {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin in {clk rclk wclk}} {
                    continue
                }
                set clock_pin [expr {[string match r* $pin] ? "rclk" : ([string match w* $pin] ? "wclk" : "clk")}]
                if {[$inst findITerm $clock_pin] eq "NULL"} {
                    set clock_pin clk
                }
                lassign [clock_source [$inst findITerm $clock_pin]] clock leaf gate
                if {$gate eq ""} {
                    set gate -
                }
                set endpoint_row([pin_name $iterm]) [list memory "$name [memory_group $pin]" $clock - - - $leaf - $gate]
            }
            continue
        }
        lassign $clock_of($name) clock leaf gate
        if {$gate eq ""} {
            set gate -
        }
        if {[string match ICG* [master_name $inst]]} {
            set endpoint_row($pin_prefix/ENA) [list clock_gate $clock $clock - - - $leaf - $gate]
            continue
        }
        set kind [expr {[string match *first_stage* $name] ? "synchroniser" : "data"}]
        set endpoint_row($pin_prefix/D) [list $kind $clock $clock - - - $leaf - $gate]
        if {[is_scan_flop $inst]} {
            set chain [expr {[info exists chain_of($name)] ? $chain_of($name) : "-"}]
            set position [expr {[info exists position_of($name)] ? $position_of($name) : "-"}]
            set source $source_of($name)
            set source_leaf [expr {[info exists clock_of($source)] ? [lindex $clock_of($source) 1] : "-"}]
            set endpoint_row($pin_prefix/SI) [list scan_in "chain $chain" $clock $chain $position $source $leaf $source_leaf $gate]
        }
    }

    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        regsub {\[.*$} [$bterm getName] {} bus
        set endpoint_row([plain [$bterm getName]]) [list output $bus - - - - - - -]
    }
}

proc endpoint_class {pin} {
    global endpoint_row
    set pin [plain $pin]
    if {[info exists endpoint_row($pin)]} {
        return $endpoint_row($pin)
    }
    return [list other [lindex [split $pin /] end] - - - - - - -]
}

proc write_endpoints {file} {
    global endpoint_row
    set out [open $file w]
    puts $out [join {endpoint kind key clock chain position source leaf source_leaf gate} \t]
    foreach pin [lsort [array names endpoint_row]] {
        puts $out [plain [join [concat [list $pin] $endpoint_row($pin)] \t]]
    }
    close $out
}

set out_dir [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : $::env(FLOW_BUILD)}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Step: slack before repair
# ----------------------------------------------------------------------------

if {$step eq "slack"} {
    source [file join [file dirname [info script]] .. flow corners.tcl]

    set origin [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "tree"}]
    switch -- $origin {
        tree {
            # The port budgets take the clock arrivals as they stand when the
            # constraints are read, so they are read again under the clock
            # wire model.
            set ::clock_tree_built 1
            load_stage tree
            set_routing_layers -signal $signal_layers -clock $clock_layers
            set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
            set_wire_rc -clock -layer M5
            read_constraints
            estimate_parasitics -placement
            report_stage_timing tree
        }
        cts {
            # Global routes on the repaired tree, as the route stage sees them
            # before its own repair.
            set ::clock_tree_built 1
            load_stage cts
            set_routing_layers -signal $signal_layers -clock $clock_layers
            set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
            file mkdir $build_dir/reports
            global_route -congestion_report_file $build_dir/reports/congestion.rpt
            estimate_parasitics -global_routing
            report_stage_timing routed_globally
        }
        default {
            error "HOLD_FROM is tree or cts, not $origin"
        }
    }

    set block [ord::get_db_block]
    classify_endpoints $block
    write_endpoints $out_dir/hold_endpoints.tsv

    # Times in ps. The launch latency of a register comes back from the
    # timer's skew, which holds the pessimism credit and the uncertainty too.
    # A port launches at its own arrival, the reference pin's latency plus
    # the input delay and the driving cell, so its data delay starts there.
    set out [open $out_dir/hold_slack.tsv w]
    puts $out [join {scene endpoint slack launch_clock capture_clock launch_latency capture_latency data_delay hold_time uncertainty crpr startpoint} \t]
    foreach {scene mode role} $scenes {
        set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set start [get_property $end startpoint]
            set launch_clock [$end source_clk]
            set capture_clock [$end target_clk]
            set edge [expr {[$end target_clk_time] * 1e12}]
            set capture [expr {[$end target_clk_delay] * 1e12}]
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            set required [expr {[$end data_required_time] * 1e12}]
            set hold [expr {[$end margin] * 1e12}]
            set credit [expr {-[$end check_crpr] * 1e12}]
            set uncertainty [expr {$required - $edge - $capture - $hold + $credit}]
            if {[$start is_top_level_port]} {
                set launch [expr {[[lindex [$end points] 0] arrival] * 1e12 - $edge}]
            } else {
                set launch [expr {[$end clk_skew] * 1e12 + $capture - $credit + $uncertainty}]
            }
            set row [list $scene [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] \
                         [expr {$launch_clock eq "NULL" ? "-" : [get_name $launch_clock]}] \
                         [expr {$capture_clock eq "NULL" ? "-" : [get_name $capture_clock]}] \
                         $launch $capture [expr {$arrival - $edge - $launch}] $hold $uncertainty $credit]
            set row [lmap value $row { if {[string is double -strict $value]} { format %.2f [expr {$value + 0.0}] } else { set value } }]
            puts $out [plain [join [concat $row [list [get_full_name $start]]] \t]]
        }
        puts "HOLD $scene endpoints [llength $ends]"
    }
    close $out
}

# ----------------------------------------------------------------------------
# Step: endpoints of each hold buffer
# ----------------------------------------------------------------------------

# Forward from each buffer's output, through other hold buffers and any
# logic, to register inputs and output ports. The walk stops at registers,
# so a path through logic counts every endpoint of its cone.
proc served_endpoints {inst} {
    set found {}
    set queue [list [list [[repeater_output $inst] getNet] direct]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net via
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list [plain [$bterm getName]] $via]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_register $load]} {
                lappend found [list [pin_name $iterm] $via]
                continue
            }
            set next [expr {[string match hold* [$load getName]] ? $via : "logic"}]
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    return $found
}

if {$step eq "buffers"} {
    read_db $::env(HOLD_DB)
    set block [ord::get_db_block]
    classify_endpoints $block
    write_endpoints $out_dir/buffer_endpoints.tsv

    set out [open $out_dir/hold_buffers.tsv w]
    puts $out [join {buffer master endpoint via kind key} \t]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr count
        foreach entry [served_endpoints $inst] {
            lassign $entry pin via
            lassign [endpoint_class $pin] kind key
            puts $out [plain [join [list [$inst getName] [master_name $inst] $pin $via $kind $key] \t]]
        }
    }
    close $out
    puts "HOLD buffers $count"
}
