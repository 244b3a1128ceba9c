# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

# Edges follow the units that the ports serve; the spans are taken from
# the die and the placed memories.

set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

proc memory_boxes {master_name} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                               [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
    return [lsort -real -index 1 [lsort -real -index 0 $boxes]]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set survivor_boxes [memory_boxes fakeregfile_128x64]
set delay_boxes    [memory_boxes fakeregfile_64x64]
set zone_box       [lindex [memory_boxes fakeram_256x64] 0]

# AFE, west edge, middle half
set afe_ports [port_names {afe_sample0* afe_sample1* afe_phase0* afe_phase1*}]
set_io_pin_constraint -pin_names $afe_ports \
    -region [format "left:%.2f-%.2f" [expr {0.25 * $height}] [expr {0.75 * $height}]]

# Formatter hold, north edge, over the west third
set_io_pin_constraint -pin_names [port_names fmt_hold] \
    -region [format "top:%.2f-%.2f" [expr {0.20 * $width}] [expr {0.33 * $width}]]

# AHB-Lite, north edge, west of the zone memory
set ahb_ports [port_names ahb_*]
set zone_west [lindex $zone_box 0]
set_io_pin_constraint -pin_names $ahb_ports \
    -region [format "top:%.2f-%.2f" [expr {$zone_west - 45.0}] [expr {$zone_west - 2.0}]]

# Soft detector, east edge, between the delay memories
set sd_ports [port_names sd_*]
set sd_low   [expr {[lindex $delay_boxes 0 3] + 1.0}]
set sd_high  [expr {[lindex $delay_boxes 1 1] - 1.0}]
set_io_pin_constraint -pin_names $sd_ports -region [format "right:%.2f-%.2f" $sd_low $sd_high]

# Clocks, resets and scan, south edge, west of the survivor memories
set south_ports [port_names {clk_ch clk_fab rst_ch_n rst_fab_n scan_en scan_in* scan_out*}]
set south_end   [expr {[lindex $survivor_boxes 0 0] - 2.0}]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" 5.0 $south_end]

set placed_ports [concat $afe_ports fmt_hold $ahb_ports $sd_ports $south_ports]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] has no edge"
    }
}

# The 1.0 GHz grade and revision B take the pins of the 850 MHz block
# position for position, since the placer orders pins by the netlist's
# connections.
if {$grade eq "1ghz" || $::env(FLOW_REVISION) ne ""} {
    source [file join [file dirname [info script]] pin_positions.tcl]
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_keepout
}
