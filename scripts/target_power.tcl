# ============================================================================
# target_power.tcl : power of the workload windows at one corner
# ============================================================================

if {[catch {

source [file join [file dirname [info script]] target_views.tcl]

foreach window {active held} {
    read_saif -scope tdmr_tb/dut $::env(TARGETS_SAIF_[string toupper $window])
    report_activity_annotation > $report_dir/$corner.$window.annotation.rpt
    report_power -digits 6 > $report_dir/$corner.$window.power.rpt
    puts "POWER $corner $window written"
}

} message]} {
    puts "POWER ERROR $message"
    exit 1
}
