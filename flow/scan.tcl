# ============================================================================
# scan.tcl : scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage grid

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# A placement without timing gives each flip-flop its neighbourhood.
global_placement -density $place_density -skip_routability

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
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

set domains {clk_ch {} clk_fab {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked from '$clock', not from a clock port"
    }
    dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# The flip-flop that a synchroniser's first stage feeds, through buffers and
# inverters alone.
proc second_stage_of {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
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

# Each chain takes a band of the domain's flip-flops ordered by x, runs
# north through the band's west half and back south through its east half,
# so that both of its ends lie near the south edge. A synchroniser's second
# stage follows its first stage, so that no chain ends on a first stage and
# no first stage drives another scan input.
proc order_chains {members count} {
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

set chains [concat \
    [order_chains [dict get $domains clk_ch]  $channel_chains] \
    [order_chains [dict get $domains clk_fab] $fabric_chains]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. Each port leaves its tie net,
# and a tie cell left with no load goes.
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
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

set chain 0
foreach order $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    free_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "SCAN chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr chain
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed again, now that the chains give the scan ports their loads.
source [file join [file dirname [info script]] pins.tcl]

save_stage scan
