# ============================================================================
# target_clocks.tcl : clock arrival at the register clock pins
# ============================================================================

if {[catch {

source [file join [file dirname [info script]] target_views.tcl]

# Latency and skew come from the late arrival of the rising edge. The early
# minimum is printed beside them for the hold side.
foreach clock {clk_ch clk_fab} {
    set late  {}
    set early {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
        error "no register clock pins on $clock"
    }
    set late [lsort -real $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "CLOCK %s pins %d max %.2f min %.2f mean %.2f early_min %.2f" \
              $clock [llength $late] [lindex $late end] [lindex $late 0] $mean \
              [tcl::mathfunc::min {*}$early]]
    report_clock_latency -clock [get_clocks $clock] -digits 2 > $report_dir/$clock.latency.rpt
}

} message]} {
    puts "CLOCK ERROR $message"
    exit 1
}
