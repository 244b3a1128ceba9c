# ============================================================================
# spares.tcl : spare cells in groups over the standard-cell area
# ============================================================================

# Revision B carries spare cells in its base layers, so that a later fix can
# be made in metal alone (specification, section 14). The groups are
# placed where the logic of the global placement is, by a weighted k-means
# of the logic cells' places; the placement stage then legalises them with
# the rest. Gates and tie cells are dont_touch. The flip-flops are not, and
# their clock pins stay open until the clock tree stage hangs each on the
# nearest leaf of clk_ch.

source [file join [file dirname [info script]] setup.tcl]
load_stage global

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

proc read_plan {path} {
    set settings {}
    set kinds {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        switch -- [lindex $line 0] {
            set     { dict set settings [lindex $line 1] [lindex $line 2] }
            kind    { lappend kinds [lrange $line 1 end] }
            default { error "spares.plan: cannot read '$line'" }
        }
    }
    close $file
    return [list $settings $kinds]
}

lassign [read_plan [file join [file dirname [info script]] spares.plan]] plan kinds
set groups  [dict get $plan groups]
set flavour [dict get $plan flavour]
if {[info exists ::env(FLOW_SPARE_FLAVOUR)]} {
    set flavour $::env(FLOW_SPARE_FLAVOUR)
}
proc master_of {name} {
    global db flavour
    set master [$db findMaster ${name}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "no master ${name}_ASAP7_75t_$flavour"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Where the logic is
# ----------------------------------------------------------------------------

# Logic cells in bins of 2 um, each bin weighted by its cells
set bin [expr {2.0 * $dbu}]
set weights {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    dict incr weights $key
}

set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

# Start from a regular grid of the plan's group count over the core
set columns [expr {int(ceil(sqrt($groups * double($x1 - $x0) / ($y1 - $y0))))}]
set rows    [expr {int(ceil(double($groups) / $columns))}]
set centres {}
for {set i 0} {$i < $groups} {incr i} {
    set column [expr {$i % $columns}]
    set row    [expr {$i / $columns}]
    lappend centres [list \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
}

# Weighted k-means: each bin joins its nearest centre, and each centre
# moves to the weighted mean of its bins. A centre that takes no bin stays.
for {set round 0} {$round < [dict get $plan iterations]} {incr round} {
    set sums {}
    dict for {key weight} $weights {
        lassign $key bx by
        set px [expr {($bx + 0.5) * $bin}]
        set py [expr {($by + 0.5) * $bin}]
        set best 0
        set best_distance 1e30
        set i 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {($px - $cx) * ($px - $cx) + ($py - $cy) * ($py - $cy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $i
            }
            incr i
        }
        if {[dict exists $sums $best]} {
            lassign [dict get $sums $best] sx sy sw
        } else {
            lassign {0.0 0.0 0} sx sy sw
        }
        dict set sums $best [list [expr {$sx + $weight * $px}] [expr {$sy + $weight * $py}] [expr {$sw + $weight}]]
    }
    set moved 0.0
    set next {}
    set i 0
    foreach centre $centres {
        if {[dict exists $sums $i]} {
            lassign [dict get $sums $i] sx sy sw
            set centre [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
            set moved [expr {max($moved, hypot([lindex $centre 0] - [lindex $centres $i 0], \
                                                [lindex $centre 1] - [lindex $centres $i 1]))}]
        }
        lappend next $centre
        incr i
    }
    set centres $next
    puts [format "SPARES round %d largest move %.2f um" $round [expr {$moved / $dbu}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set tie_master [master_of [dict get $plan tie_master]]
set row_height_dbu [expr {round($row_height * $dbu)}]

set created 0
set group 0
foreach centre $centres {
    set prefix [format "spare_g%02d" $group]
    set tie_nets {}
    set x [expr {round([lindex $centre 0])}]
    set y [expr {round([lindex $centre 1])}]
    for {set t 0} {$t < [dict get $plan ties]} {incr t} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$t]
        set net [odb::dbNet_create $block ${prefix}_lo_$t]
        [$tie findITerm L] connect $net
        $tie setLocation $x [expr {$y + $t * $row_height_dbu}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        lappend tie_nets $net
        incr created
    }
    set offset [expr {round(0.2 * $dbu)}]
    foreach kind $kinds {
        lassign $kind name master_name count tie_index
        set master [master_of $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${name}_$n]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "CLK" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $tie_nets $tie_index]
                }
            }
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            set offset [expr {$offset + [$master getWidth]}]
            incr created
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts [format "SPARES %s at %.2f %.2f um" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr group
}
global_connect
puts "SPARES created $created cells in $groups groups"

save_stage spares
