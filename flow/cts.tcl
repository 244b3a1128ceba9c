# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage placed

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# The platform prices clock wires at 51 ohm/um, where the trunks on M5 have
# 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The memories stay sinks of the tree. A pin hung on a register leaf by
# script after the tree came up to 50 ps late and cost 600 more hold
# buffers (run cts-01).
set clock_buffer BUFx12f_ASAP7_75t_L

# The upper half of the levels, the trunks, get the tree's non-default rule.
clock_tree_synthesis -buf_list [list $clock_buffer] -root_buf $clock_buffer -sink_clustering_buffer $clock_buffer \
    -apply_ndr half {*}$::env(FLOW_CTS_OPTIONS)

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

# The builder gives each memory clock pin a leaf buffer of its own, at the
# registers' latency. The memories' inputs then miss their 50 ps hold check
# at both corners, while they keep over 500 ps of setup. Each pin is
# therefore taken off its leaf buffer onto the buffer's input net, one
# buffer earlier than the registers that launch into it, and the buffer
# goes (run hold-01).
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} {
        lappend memories $inst
    }
}
foreach inst $memories {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        set leaf_net [$iterm getNet]
        set leaf_buffer ""
        foreach candidate [$leaf_net getITerms] {
            if {[$candidate isOutputSignal]} {
                set leaf_buffer [$candidate getInst]
            }
        }
        if {$leaf_buffer eq "" || ![string match clkbuf_* [$leaf_buffer getName]] ||
            [llength [$leaf_net getITerms]] != 2} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no leaf buffer of its own"
        }
        set trunk_net [[$leaf_buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $trunk_net
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf_net
        puts "CTS [$inst getName]/[[$iterm getMTerm] getName] moved to [$trunk_net getName]"
    }
}

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------

# Revision B's spare flip-flops come to the tree with their clock pins open,
# and each joins the leaf net of clk_ch whose nearest sink lies nearest to
# it, behind a clock gate or not, so that the tree gets no buffer for them
# and a spare has the clock latency and the clock gate of the registers
# around it. Built as sinks, 48 of them took 47 leaf buffers of their own
# and 0.17 mW of clock power; hung on the leaves that feed the clock gates,
# they had their clock about 100 ps before the registers around them.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    set enable [$inst findITerm SE]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL" && $enable ne "NULL"
        && [$enable getNet] ne "NULL" && [[$enable getNet] isDoNotTouch]} {
        lappend spare_flops $inst
    }
}
if {[llength $spare_flops]} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {![string match clknet_leaf_* [$net getName]] || [clock_root $net] ne "clk_ch"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
            }
        }
    }
    foreach inst $spare_flops {
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        if {$best eq ""} {
            error "no leaf of clk_ch for [$inst getName]"
        }
        [$inst findITerm CLK] connect $best
        puts [format "CTS %s on %s, %.1f um from its nearest sink" [$inst getName] [$best getName] \
                  [expr {$best_distance / double([$block getDefUnits])}]]
    }
}

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints take from the tree once it is marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The neighbours' budgets count from the mean arrival of clk_ch, and
# sign-off holds each register on a channel port path within 5% of the
# period of it. The builder clocked three copies of the formatter hold
# register, which sit by the clock gates that they enable, 62 to 74 ps
# after the mean at 1000 ps here and 58 ps at sign-off (run grade-03). A
# port register more than 5% of the period after the mean is therefore
# taken off its leaf buffer onto the buffer's input net, one buffer
# earlier.
set_mode func_slow
set mean_arrival [mean_clock_arrival clk_ch func_slow]
set late_limit   [expr {0.05 * [get_property [get_clocks clk_ch] period]}]
set channel_ports_in  [get_ports {afe_sample* fmt_hold}]
set channel_ports_out [get_ports {afe_phase* sd_*}]
set port_registers [concat \
    [get_fanout -from $channel_ports_in -endpoints_only -only_cells] \
    [get_fanin -to $channel_ports_out -startpoints_only -only_cells]]
set block [ord::get_db_block]
foreach cell [lsort -unique $port_registers] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$name eq "" || ![llength $clock_pin]} {
        continue
    }
    set late [expr {[get_property $clock_pin arrival_max_rise] - $mean_arrival}]
    if {$late <= $late_limit} {
        continue
    }
    set iterm [$block findITerm $name/CLK]
    set leaf_buffer ""
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf_buffer [$candidate getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match clkbuf_* [$leaf_buffer getName]]} {
        error "$name/CLK is [format %.1f $late] ps late and has no leaf buffer"
    }
    set trunk_net [[$leaf_buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $trunk_net
    puts [format "CTS %s/CLK %.1f ps after the mean, moved to %s" $name $late [$trunk_net getName]]
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_stage_timing tree
write_db $build_dir/tree.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Times in ps. Both margins are kept for the wires still to come.
set setup_margin 10
set hold_margin  10

repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

save_stage cts
