# ============================================================================
# checks.tcl : constraint, macro and supply checks of a placed stage
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Reading the constraints already stops on a name that matches nothing.
set stage $::env(FLOW_CHECK_STAGE)
load_stage $stage

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
set gaps [sta::redirect_string_end]
puts -nonewline $gaps
foreach line [split $gaps "\n"] {
    if {[string match Warning* $line]} {
        lappend failures "constraints: $line"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 5} {
    lappend failures "macros: [llength $macros] found, 5 expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name: orientation [$inst getOrient], not N or FN"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name: outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$loose > 10} {
    lappend failures "supply: [expr {$loose - 10}] more supply pins off their net"
}
# Before legalization the cells' rail pins do not touch the rails yet, so
# only the grid itself is traced there.
set grid_options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CHECK PASS $stage: constraints complete, macros legal, supplies connected"
