# ============================================================================
# shift.sdc : scan shift constraints of the 850 MHz ECO level
# ============================================================================

set channel_period 10000
set fabric_period  10000
set scan_enable    1
set channel_cycle  1176

source [file join [file dirname [info script]] .. tdmr.tcl]
source [file join [file dirname [info script]] .. eco1.tcl]
