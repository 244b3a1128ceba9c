# ============================================================================
# eco1_procs.tcl : database edits of the functional ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Names and nets
# ----------------------------------------------------------------------------

proc eco_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A source of the edit list: a new net, the pin of a start cell, or an
# input port, whose loads hang on the net behind its port buffer.
proc eco_source_net {block source} {
    lassign $source kind name pin
    switch -- $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set iterm [[eco_inst $block $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$name/$pin has no net in the start"
            }
            return [$iterm getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend buffers [$iterm getInst]
                }
            }
            if {[llength $buffers] != 1 || ![regexp {^BUF} [[[lindex $buffers 0] getMaster] getName]]} {
                error "input $name has no single port buffer"
            }
            return [[[lindex $buffers 0] findITerm Y] getNet]
        }
    }
    error "unknown source $source"
}

# Signal nets on the pins of a cell, as a dict by name
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc count_by_master {cells} {
    set counts {}
    foreach cell $cells {
        dict incr counts [lindex $cell 1]
    }
    return [lsort -stride 2 $counts]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Logic cells whose outputs reach nothing go, back from the given nets, up
# to registers, clock gates, memories and ports. Returns the removed cells
# as {name master} and the surviving nets that lost a pin, by name.
proc remove_dead_logic {block nets} {
    set removed {}
    set touched {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[load_count $net] > 0} {
            dict set touched [$net getName] $net
            continue
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
            dict set touched [$net getName] $net
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
                [load_count [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            dict set touched [$net getName] $net
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        foreach input $inputs {
            if {$input ni $pending} {
                lappend pending $input
            }
        }
    }
    return [list $removed $touched]
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The fillers leave the rows, and those that no new cell overlaps come back
# under their own name and place, so that only the gaps beside new cells are
# filled anew at the finish.
proc take_fillers {block} {
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                                 [$inst getOrient] [$inst getSourceType]]
        }
    }
    remove_fillers
    return $fillers
}

proc restore_fillers {block fillers cells} {
    set rows {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set db [ord::get_db]
    set restored 0
    foreach filler $fillers {
        lassign $filler name master_name x y orient source
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setSourceType $source
            incr restored
        }
    }
    puts "ECO fillers [llength $fillers] taken, $restored back"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Each new cell is pulled to the start cells that it connects to (on a net
# of many pins, to its driver alone) and to the other new cells, and starts
# at the mean of these points.
proc place_near_connections {block insts} {
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] $inst
    }
    set fixed {}
    set neighbours {}
    foreach inst $insts {
        set name [$inst getName]
        dict set fixed $name {}
        dict set neighbours $name {}
        dict for {net_name net} [signal_nets $inst] {
            set driver [driver_iterm $net]
            set many [expr {[llength [$net getITerms]] > 16}]
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                set other_name [$other getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $new $other_name]} {
                    dict lappend neighbours $name $other_name
                } elseif {!$many || $iterm eq $driver} {
                    dict lappend fixed $name [centre $other]
                }
            }
        }
    }

    set core [$block getCoreArea]
    set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set position {}
    foreach inst $insts {
        set points [dict get $fixed [$inst getName]]
        dict set position [$inst getName] [expr {[llength $points] ? [mean_point $points] : $middle}]
    }
    for {set pass 0} {$pass < 40} {incr pass} {
        foreach inst $insts {
            set name [$inst getName]
            set points [dict get $fixed $name]
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $position $other]
            }
            if {[llength $points]} {
                dict set position $name [mean_point $points]
            }
        }
    }
    foreach inst $insts {
        lassign [dict get $position [$inst getName]] x y
        $inst setOrient R0
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc nearest {inst candidates} {
    set best ""
    foreach candidate $candidates {
        set gap [distance $inst $candidate]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The clock port behind a net through tree buffers and inverters alone, or
# nothing where a clock gate or other logic comes first.
proc ungated_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Leaf nets of each clock's ungated tree, by clock port: the nets that
# drive the clock pins of scan flip-flops from a tree buffer.
proc clock_leaves {block} {
    set leaves {}
    set seen {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set port [ungated_clock_port $net]
        if {$port ne ""} {
            dict lappend leaves $port $net
        }
    }
    return $leaves
}

# The net whose driver lies nearest to a cell
proc nearest_net {inst nets} {
    set best ""
    foreach net $nets {
        set gap [distance $inst [[driver_iterm $net] getInst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# The usable cell of least area with the same function and threshold
# voltage as the given master
proc smallest_equivalent {master_name} {
    set cell [lindex [get_lib_cells $master_name] 0]
    if {![regexp {_ASAP7_75t_[A-Z]+$} $master_name flavor]} {
        error "no threshold voltage in $master_name"
    }
    set best $master_name
    set best_area [get_property $cell area]
    foreach candidate [get_lib_cells *$flavor] {
        if {[get_property $candidate dont_use] || ![sta::equiv_cells $cell $candidate]} {
            continue
        }
        set area [get_property $candidate area]
        if {$area < $best_area} {
            set best [get_name $candidate]
            set best_area $area
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and outputs that a net reaches through buffers and inverters,
# each as {iterm ITERM} or {port NAME}.
proc scan_reach {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list iterm $iterm]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# Each chain as a dict: index, clock, flops, and links, each link the
# flip-flop before a scan input (empty after the port) and that input.
proc trace_scan_chains {block} {
    set chains {}
    for {set index 0} {$index < 16} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set previous ""
        set flops {}
        set links {}
        while {1} {
            set found [scan_reach $net]
            if {[llength $found] != 1} {
                error "chain $index: [llength $found] scan inputs or outputs after [expr {$previous eq {} ? {the port} : [$previous getName]}]"
            }
            lassign [lindex $found 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$index\]"} {
                    error "chain $index ends on $target"
                }
                break
            }
            set inst [$target getInst]
            if {$inst in $flops} {
                error "chain $index reaches [$inst getName] twice"
            }
            lappend links [list $previous $target]
            lappend flops $inst
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        }
        set clock [clock_port_of [[lindex $flops 0] findITerm CLK]]
        lappend chains [dict create index $index clock $clock flops $flops links $links]
    }
    return $chains
}

# The new flip-flops in the order in which they join a chain: one group
# for each, and one for each synchroniser, first stage ahead.
proc scan_groups {block registers} {
    set groups {}
    set seconds {}
    foreach entry $registers {
        set name [lindex $entry 0]
        if {[string match *first_stage* $name]} {
            set first [eco_inst $block $name]
            set second [second_stage_of $first]
            if {$second eq ""} {
                error "synchroniser stage $name feeds no single flip-flop"
            }
            lappend groups [list $first $second]
            lappend seconds [$second getName]
        }
    }
    foreach entry $registers {
        set name [lindex $entry 0]
        if {![string match *first_stage* $name] && $name ni $seconds} {
            lappend groups [list [eco_inst $block $name]]
        }
    }
    return $groups
}

# A group goes between two flip-flops of the shortest chain of its clock,
# never after a synchroniser's first stage. Returns the chains traced again.
proc insert_into_chain {block chains group} {
    set first [lindex $group 0]
    set last  [lindex $group end]
    set clock [clock_port_of [$first findITerm CLK]]
    set shortest ""
    foreach chain $chains {
        if {[dict get $chain clock] eq $clock} {
            set length [llength [dict get $chain flops]]
            if {$shortest eq "" || $length < $shortest} {
                set shortest $length
            }
        }
    }
    if {$shortest eq ""} {
        error "no chain on $clock for [$first getName]"
    }

    set best ""
    foreach chain $chains {
        if {[dict get $chain clock] ne $clock || [llength [dict get $chain flops]] != $shortest} {
            continue
        }
        foreach link [dict get $chain links] {
            lassign $link previous target
            if {$previous eq "" || [string match *first_stage* [$previous getName]]} {
                continue
            }
            set next [$target getInst]
            set cost [expr {[distance $previous $first] + [distance $last $next] - [distance $previous $next]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list [dict get $chain index] $previous $target]
                set best_cost $cost
            }
        }
    }
    lassign $best index previous target
    set next [$target getInst]

    set net [$target getNet]
    $target disconnect
    set scan_enable [[$next findITerm SE] getNet]
    foreach inst $group {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco1_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    $target connect $net
    puts [format "ECO scan %s into chain %d after %s, %.1f um longer" \
              [join [lmap inst $group {$inst getName}] " and "] $index [$previous getName] [expr {$best_cost / 1000.0}]]
    return [trace_scan_chains $block]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Marks every cell and signal net as untouchable but the given ones, and
# returns what it marked, for release.
proc hold_all_but {block cells nets} {
    set free {}
    foreach inst $cells {
        dict set free [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# The sequential pins that a repair buffer drives, through other buffers
# and inverters
proc served_endpoints {inst} {
    set endpoints {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend endpoints $iterm
            }
        }
    }
    return $endpoints
}

# The cell that drives a pin through buffers and inverters
proc source_cell {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# An endpoint as its pin and whether its cell is new, changed or of the
# start. A start flip-flop's scan input behind a new one is a path of the
# patch too.
proc endpoint_class {iterm patch_cells} {
    global eco_changed
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst getName] in $eco_changed} {
        set kind changed
    } elseif {$inst in $patch_cells} {
        set kind new
    } else {
        set kind start
    }
    set class "$pin of $kind [[$inst getMaster] getName]"
    if {$kind eq "start" && [source_cell $iterm] in $patch_cells} {
        append class " after a new cell"
    }
    return $class
}
