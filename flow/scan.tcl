# ============================================================================
# scan.tcl : scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage grid

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# A placement without timing gives each flip-flop its neighbourhood.
global_placement -density $place_density -skip_routability

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The first chains follow this placement in bands and give the timing-driven
# placement its scan nets. They are stitched again by clock group once the
# cells have their places (place.tcl).
source [file join [file dirname [info script]] chains.tcl]

set domains [scan_domains $block]
set chains [concat \
    [order_by_bands [dict get $domains clk_ch]  $channel_chains] \
    [order_by_bands [dict get $domains clk_fab] $fabric_chains]]
stitch_chains $block $chains

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed again, now that the chains give the scan ports their loads.
source [file join [file dirname [info script]] pins.tcl]

save_stage scan
