# ============================================================================
# eco2.tcl : leakage recovery by threshold voltage on the ECO layout
# ============================================================================

source [file join [file dirname [info script]] eco2_load.tcl]

load_layout $::env(ECO2_START_DB) $::env(ECO2_START_SPEF)
set block [ord::get_db_block]
set start [report_scene_slacks start]
set start_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                      [sta::max_fanout_violation_count]]

# ----------------------------------------------------------------------------
# Guard
# ----------------------------------------------------------------------------

# Setup keeps the smaller of the start's worst slack and 2% of the channel
# period, the margin that the specification gives the recovery. This timer
# reads some paths up to 1 ps more kindly than sign-off and others 4 to 7
# ps more harshly (run eco2-01), so the 2% is raised by a margin and
# judged at every pin that a swap can move: a pin at or above the guard
# must stay there, and one below it must not lose slack. The worst slack
# of each setup scene must not fall below the smaller of the start's and
# the guard, and hold keeps the start's worst slack in every scene, which
# also covers the clock pins of a flip-flop that moves.
set setup_margin 2.0
set_mode func_slow
set period [get_property [get_clocks clk_ch] period]
set start_setup 1e30
foreach scene $setup_scenes {
    set start_setup [expr {min($start_setup, [dict get $start $scene setup])}]
}
set setup_guard [expr {0.02 * $period + $setup_margin}]
set worst_guard [expr {min($start_setup, $setup_guard)}]
puts [format "ECO2 guard setup %.2f ps at each pin (2%% of %.0f ps and %.1f ps), worst %.2f ps (start %.2f ps)" \
          $setup_guard $period $setup_margin $worst_guard $start_setup]
foreach {scene mode role} $scenes {
    set hold_guard($scene) [dict get $start $scene hold]
    puts [format "ECO2 guard hold %s %.2f ps" $scene $hold_guard($scene)]
}

# The pins whose setup slack a swap of the cell can move: its own, and the
# drivers of the nets that it reads, whose load changes
proc guarded_pins {name} {
    set pins [get_pins -of_objects [get_cells $name]]
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
            lappend pins $driver
        }
    }
    return $pins
}

proc pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        lappend slacks [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
    }
    return $slacks
}

# The first guard that the design breaks, with the slack, or nothing
proc broken {pins before} {
    global scenes setup_scenes setup_guard worst_guard hold_guard
    foreach pin $pins was $before now [pin_slacks $pins] {
        if {$now < min($was, $setup_guard) - 0.001} {
            return [format "setup %s %.2f" [get_full_name $pin] $now]
        }
    }
    foreach scene $setup_scenes {
        set slack [worst_slack -max -scene $scene]
        if {$slack < $worst_guard} {
            return [format "setup %s %.2f" $scene $slack]
        }
    }
    foreach {scene mode role} $scenes {
        set slack [worst_slack -min -scene $scene]
        if {$slack < $hold_guard($scene)} {
            return [format "hold %s %.2f" $scene $slack]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Cells that keep their threshold
# ----------------------------------------------------------------------------

# The clock tree is frozen, and a slower buffer or gate would move every
# arrival below it. The flip-flops of the synchronisers keep theirs too,
# because a higher threshold resolves metastability more slowly.
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}

proc kept_reason {inst} {
    global clock_drivers
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
        return "not a logic cell"
    }
    if {[string match ICG* $master]} {
        return "clock gate"
    }
    if {[dict exists $clock_drivers $name]} {
        return "clock tree"
    }
    if {[regexp {\.u_[a-z0-9_]*sync[0-9]*\.(first_stage|q)\$} $name]} {
        return "synchroniser"
    }
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} {
        return "already RVT"
    }
    return ""
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The cell's slack is the worst setup slack at any of its pins, so that the
# cells with most room go first.
set candidates {}
set kept {}
foreach inst [$block getInsts] {
    set reason [kept_reason $inst]
    if {$reason ne ""} {
        dict incr kept $reason
        continue
    }
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    lappend candidates [list [$inst getName] $slack]
}
dict for {reason count} $kept {
    puts "ECO2 kept $count cells: $reason"
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "ECO2 candidates [llength $candidates]"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Each cell tries RVT first and, from SLVT, LVT next. The timer judges each
# swap on the extracted wires in every scene, and a swap that breaks the
# guard is taken back.
set table [open $build_dir/eco2_cells.tsv w]
puts $table "instance\tstart\tfinal\tslack_ps\tstopped_by"
set moves {}
set stops {}
set tried 0
set began [clock seconds]
foreach candidate $candidates {
    lassign $candidate name slack
    set inst   [$block findInst $name]
    set before [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)(L|SL)$} $before -> stem flavour
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    set final $before
    set stopped ""
    set pins [guarded_pins $name]
    set slacks [pin_slacks $pins]
    foreach target $targets {
        replace_cell $name $stem$target
        set failure [broken $pins $slacks]
        if {$failure eq ""} {
            set final $stem$target
            break
        }
        replace_cell $name $before
        if {$stopped eq ""} {
            set stopped $failure
        }
    }
    if {$final ne $before} {
        regexp {_(L|SL|R)$} $final -> to
        dict incr moves "$flavour to $to"
    }
    if {![string match *_R $final]} {
        dict incr stops [lindex $stopped 0]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%s" $name $before $final \
                     [expr {$slack >= 1e29 ? "inf" : [format %.2f $slack]}] $stopped]
    incr tried
    if {$tried % 5000 == 0} {
        puts "ECO2 tried $tried cells in [expr {[clock seconds] - $began}] s"
    }
}
close $table
puts "ECO2 tried $tried cells in [expr {[clock seconds] - $began}] s"
dict for {move count} $moves {
    puts "ECO2 moved $count cells $move"
}
dict for {side count} $stops {
    puts "ECO2 stayed below RVT $count cells, stopped by $side"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set final [report_scene_slacks final]
set final_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                      [sta::max_fanout_violation_count]]
foreach scene $setup_scenes {
    if {[dict get $final $scene setup] < $worst_guard} {
        error "the recovery broke its guard in $scene"
    }
}
foreach {scene mode role} $scenes {
    if {[dict get $final $scene hold] < $hold_guard($scene)} {
        error "the recovery broke its guard in $scene"
    }
}
foreach start_count $start_limits final_count $final_limits {
    if {$final_count > $start_count} {
        error "the recovery added slew, load or fanout violations: $start_limits to $final_limits"
    }
}

write_db $build_dir/eco2.odb
