# ============================================================================
# chains.tcl : scan chain order and stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to
# the clock port.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_domains {block} {
    set domains {clk_ch {} clk_fab {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        # A spare flip-flop keeps its scan enable on its group's tie net.
        set enable [[$inst findITerm SE] getNet]
        if {$enable ne "NULL" && [$enable isDoNotTouch]} {
            continue
        }
        set clock [clock_port_of [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "[$inst getName] is clocked from '$clock', not from a clock port"
        }
        dict lappend domains $clock $inst
    }
    return $domains
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Whether a net reaches scan inputs alone, through buffers and inverters.
# The repair of global placement may put such a cell between a stage and
# the scan input behind it (seen in run margin-01).
proc feeds_scan_only {net depth} {
    if {$depth > 8 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            return 0
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![feeds_scan_only $output [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# The flip-flop that a synchroniser's first stage feeds, through buffers and
# inverters alone. A scan input that the first chains connected is no load,
# nor a buffer or inverter that feeds scan inputs alone.
proc second_stage_of {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set load_inst [$iterm getInst]
            if {[regexp {^(BUF|INV)x} [[$load_inst getMaster] getName]]} {
                set output [[$load_inst findITerm Y] getNet]
                if {$output ne "NULL" && [feeds_scan_only $output 0]} {
                    continue
                }
            }
            lappend loads $iterm
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[string match SDFH* [[$next getMaster] getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
        }
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

# Each synchroniser's first stage with its second stage. The second stage
# follows the first in every order, so that no chain ends on a first stage
# and no first stage drives another scan input.
proc synchroniser_pairs {members} {
    set pairs {}
    foreach inst $members {
        if {[string match *first_stage* [$inst getName]]} {
            set second [second_stage_of $inst]
            if {$second eq ""} {
                error "synchroniser stage [$inst getName] feeds no single flip-flop"
            }
            dict set pairs $inst $second
        }
    }
    return $pairs
}

# Each chain takes a band of the domain's flip-flops ordered by x, runs
# north through the band's west half and back south through its east half,
# so that both of its ends lie near the south edge. A synchroniser's second
# stage follows its first stage, so that no chain ends on a first stage and
# no first stage drives another scan input.
proc order_by_bands {members count} {
    set pairs [synchroniser_pairs $members]
    set seconds [dict values $pairs]
    set movable {}
    foreach inst $members {
        if {$inst ni $seconds} {
            lappend movable [list $inst {*}[location $inst]]
        }
    }
    set movable [lsort -integer -index 1 [lsort -integer -index 2 $movable]]

    set total [llength $members]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set wanted [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
        set band {}
        set length 0
        while {$length < $wanted && $start < [llength $movable]} {
            set entry [lindex $movable $start]
            lappend band $entry
            incr length [expr {[dict exists $pairs [lindex $entry 0]] ? 2 : 1}]
            incr start
        }
        set half [expr {[llength $band] / 2}]
        set west [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $band $half end]]
        set order {}
        foreach entry [concat $west $east] {
            set inst [lindex $entry 0]
            lappend order $inst
            if {[dict exists $pairs $inst]} {
                lappend order [dict get $pairs $inst]
            }
        }
        lappend chains $order
    }
    if {$start != [llength $movable]} {
        error "[expr {[llength $movable] - $start}] flip-flops were left out of the chains"
    }
    return $chains
}

# The clock gate, or the clock port, that drives a flip-flop's clock pin
# before the tree is built.
proc clock_source_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# A group's flip-flops in strips from west to east, each strip run north
# and south by turns.
proc serpentine {entries} {
    set count [llength $entries]
    set strips [expr {max(1, int(round(sqrt($count / 4.0))))}]
    set entries [lsort -integer -index 1 $entries]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {($count * $strip) / $strips}]
        set last  [expr {($count * ($strip + 1)) / $strips - 1}]
        set part [lsort -integer -index 2 [lrange $entries $first $last]]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        lappend order {*}$part
    }
    return $order
}

# The flip-flops are taken clock group by clock group, the groups from west
# to east, and the sequence is cut into chains of equal length. A chain then
# crosses from one gate's subtree to another only at a group boundary,
# because such a hop meets the derated clock paths below two gates, where
# hops inside a group rarely need a hold buffer (run hold-01).
proc order_by_groups {members count} {
    set pairs [synchroniser_pairs $members]
    set seconds [dict values $pairs]
    set groups {}
    foreach inst $members {
        if {$inst ni $seconds} {
            dict lappend groups [clock_source_of $inst] [list $inst {*}[location $inst]]
        }
    }

    set centres {}
    dict for {source entries} $groups {
        set sum 0
        foreach entry $entries {
            incr sum [lindex $entry 1]
        }
        lappend centres [list $source [expr {$sum / [llength $entries]}]]
    }
    set sequence {}
    foreach centre [lsort -integer -index 1 $centres] {
        foreach entry [serpentine [dict get $groups [lindex $centre 0]]] {
            set inst [lindex $entry 0]
            lappend sequence $inst
            if {[dict exists $pairs $inst]} {
                lappend sequence [dict get $pairs $inst]
            }
        }
    }

    set total [llength $sequence]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($total * ($chain + 1)) / $count}]
        if {[dict exists $pairs [lindex $sequence [expr {$end - 1}]]]} {
            incr end
        }
        lappend chains [lrange $sequence $start [expr {$end - 1}]]
        set start $end
    }
    if {$start != $total} {
        error "[expr {$total - $start}] flip-flops were left out of the chains"
    }
    puts "SCAN [llength $members] flip-flops in [dict size $groups] clock groups, $count chains"
    return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. Each port leaves its net, and
# a tie cell left with no load goes.
proc free_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                return
            }
        }
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

proc stitch_chains {block chains} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set chain 0
    foreach order $chains {
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SE] connect $scan_enable
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        free_output $block "scan_out\[$chain\]"
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
        puts "SCAN chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        incr chain
    }
}

# A buffer or inverter without a load goes, until none is left. The nets
# that fed them are returned, since their wires reach pins that are gone.
proc remove_unloaded {block} {
    set inputs {}
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
                continue
            }
            set loads 0
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$loads > 0} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            puts "SCAN [$inst getName] has no load and is removed"
            odb::dbInst_destroy $inst
            # A buffer that fed only buffers removed in an earlier pass has
            # its output net recorded as their input: that net goes now, and
            # the net that feeds this buffer takes its place in the list.
            if {$output ne "NULL"} {
                dict unset inputs [$output getName]
                odb::dbNet_destroy $output
            }
            if {$input ne "NULL"} {
                dict set inputs [$input getName] $input
            }
            set found 1
        }
    }
    return [dict values $inputs]
}
