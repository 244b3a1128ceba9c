# ============================================================================
# func.sdc : functional mode constraints of the 1.0 GHz speed grade
# ============================================================================

set channel_period 1000
set fabric_period  2500
set scan_enable    0
set channel_cycle  1000

source [file join [file dirname [info script]] .. tdmr.tcl]
