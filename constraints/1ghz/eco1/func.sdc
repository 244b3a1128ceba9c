# ============================================================================
# func.sdc : functional constraints of the 1.0 GHz grade's ECO level
# ============================================================================

set channel_period 1000
set fabric_period  2500
set scan_enable    0
set channel_cycle  1000

source [file join [file dirname [info script]] .. .. tdmr.tcl]
source [file join [file dirname [info script]] .. .. eco1.tcl]
