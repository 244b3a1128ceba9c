# ============================================================================
# eco1.tcl : constraints that release 1.2 adds to those of tdmr.tcl
# ============================================================================

# The mode files of the ECO levels source tdmr.tcl and then this file.

# Saturation flags (Meadowlark-TDMR specification, section 7.6): each flag
# crosses into the fabric side through its own two-flop synchroniser. As for
# the other synchronisers, the first stage samples a level of the other
# clock, so its path is bounded to one channel cycle and has no hold check.
set saturation_synchronisers [get_pins u_ahb.u_saturated_sync*.first_stage*/D]
set_max_delay -ignore_clock_latency $channel_cycle -to $saturation_synchronisers
set_false_path -hold -to $saturation_synchronisers
