# ============================================================================
# func.sdc : functional constraints of the 850 MHz ECO level
# ============================================================================

set channel_period 1176
set fabric_period  2500
set scan_enable    0
set channel_cycle  1176

source [file join [file dirname [info script]] .. tdmr.tcl]
source [file join [file dirname [info script]] .. eco1.tcl]
