# ============================================================================
# clock_latency.tcl : clock insertion delay of the routed block
# ============================================================================

# LATENCY_CORNER is slow or fast, LATENCY_SPEF that corner's parasitics and
# LATENCY_DB the routed database. One corner is read in each session.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(LATENCY_CORNER)
switch -- $corner {
    slow    { set libraries $liberty_files }
    fast    { set libraries [string map {_SS_ _FF_} $liberty_files] }
    default { error "LATENCY_CORNER is slow or fast, not $corner" }
}

foreach lef $lef_files {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(LATENCY_DB)
read_spef $::env(LATENCY_SPEF)

set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach clock {clk_ch clk_fab} {
    set bterm [$block findBTerm $clock]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts [format "ENTRY %s x %.3f y %.3f layer %s" $clock \
                  [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
                  [[lindex [[lindex [$pin getBoxes] 0] getTechLayer] 0] getName]]
    }
}

# ----------------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------------

# Each sink's early and late arrival from the clock port, with the 5%
# derate of the constraints, in ps. Clock gates are part of the tree.
foreach clock {clk_ch clk_fab} {
    foreach kind {registers memories} {
        set early {}
        set late  {}
        foreach pin [get_pins -hierarchical */*] {
            if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property $cell ref_name]]} {
                continue
            }
            if {![get_property [get_lib_cells -of_objects $cell] is_sequential] &&
                ![string match fake* [get_property $cell ref_name]]} {
                continue
            }
            set is_memory [string match fake* [get_property $cell ref_name]]
            if {$is_memory != ($kind eq "memories")} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} {
                continue
            }
            lappend early [get_property $pin arrival_min_rise]
            lappend late  [get_property $pin arrival_max_rise]
        }
        if {[llength $late] == 0} {
            error "no $kind sink found on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts [format "LATENCY %s %s %s sinks %d early_min %.1f late_mean %.1f late_max %.1f" \
                  $corner $clock $kind [llength $late] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    }
}
