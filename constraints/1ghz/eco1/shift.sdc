# ============================================================================
# shift.sdc : scan shift constraints of the 1.0 GHz grade's ECO level
# ============================================================================

set channel_period 10000
set fabric_period  10000
set scan_enable    1
set channel_cycle  1000

source [file join [file dirname [info script]] .. .. tdmr.tcl]
source [file join [file dirname [info script]] .. .. eco1.tcl]
