# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

set channel_period 1176
set fabric_period  2500
set scan_enable    0

source [file join [file dirname [info script]] tdmr.tcl]
