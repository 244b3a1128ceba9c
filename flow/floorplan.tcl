# ============================================================================
# floorplan.tcl : scan flip-flops, outline, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth/tdmr.v
link_design tdmr

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN and two more, which odb cannot swap in place:
# each flip-flop is made again under its own name with its own nets.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_cell_map $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_cell_map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "FLOORPLAN scan flip-flops $swapped"

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
}

read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is fixed by the settings, long side east-west. A narrow margin
# keeps the rails off the die edge, so that the M7 straps alone carry the
# supply pins. Its height is a whole number of eight rows (2.16 um), a
# multiple of the M4 pitch too, so that memories flush with the south and
# the north edge meet the same M4 tracks. The utilization of the netlist
# that is placed in it is printed here and checked after placement.
set row_group [expr {8 * $row_height}]
if {abs($core_height / $row_group - round($core_height / $row_group)) > 1e-6
    || abs($core_width / (2 * $site_width) - round($core_width / (2 * $site_width))) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of row groups and site pairs"
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
puts [format "FLOORPLAN cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
          $cell_area $core_width $core_height $die_width $die_height \
          [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# A memory whose origin lies on a row edge has its M4 pins 12 nm off the
# platform's M4 tracks, where the router finds no access to them. The M4
# tracks are laid through the pins instead.
set m4_pitch  0.048
set m4_offset 0.024
set m5_pitch  0.048
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch $m4_pitch

set core_west  $core_margin_x
set core_south $core_margin_y
set core_east  [expr {$core_margin_x + $core_width}]
set core_north [expr {$core_margin_y + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc memories_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "[llength $found] instances of $master_name, $count expected"
    }
    return [lsort -dictionary $found]
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc place_memory {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Pins that stand on an M5 track are reached through one column of stacked
# vias, which the router cannot space. Such a memory moves one site west.
proc clear_of_m5 {x} {
    global m5_pitch site_width
    if {round($x * 1000) % round($m5_pitch * 1000) == 0} {
        return [expr {$x - $site_width}]
    }
    return $x
}

# Delay memories flush with the east edge, pins facing west, and the gap
# between them for the sd_ pins.
lassign [memories_of fakeregfile_64x64 2] delay_lower delay_upper
lassign [size_of fakeregfile_64x64] delay_width delay_height
set delay_x       [expr {$core_east - $delay_width}]
set delay_lower_y [expr {[snap [expr {$core_south + ($core_height - $delay_gap) / 2}] $row_height] - $delay_height}]
set delay_upper_y [expr {$delay_lower_y + $delay_height + $delay_gap}]

# The delay memories stand clear of the core edges, so each moves by less
# than one track until its pins meet the M4 tracks.
set pin_phase [expr {$m4_offset - 0.012}]
set delay_lower_y [expr {[snap [expr {$delay_lower_y - $pin_phase}] $m4_pitch] + $pin_phase}]
set delay_upper_y [expr {[snap [expr {$delay_upper_y - $pin_phase}] $m4_pitch] + $pin_phase}]
place_memory $delay_lower $delay_x $delay_lower_y R0
place_memory $delay_upper $delay_x $delay_upper_y R0

# Survivor memories flush with the south edge, west of the delay memories,
# pins facing west. The traceback that reads both sits in the channels.
lassign [memories_of fakeregfile_128x64 2] survivor_west survivor_east
lassign [size_of fakeregfile_128x64] survivor_width
set survivor_east_x [clear_of_m5 [snap [expr {$delay_x - $survivor_gap - $survivor_width}] $site_width]]
set survivor_west_x [clear_of_m5 [snap [expr {$survivor_east_x - $survivor_gap - $survivor_width}] $site_width]]
place_memory $survivor_west $survivor_west_x $core_south R0
place_memory $survivor_east $survivor_east_x $core_south R0

# Zone memory flush with the north edge in the centre, pins facing west
# toward the AHB pins and the staging register.
lassign [memories_of fakeram_256x64 1] zone
lassign [size_of fakeram_256x64] zone_width zone_height
set zone_x [clear_of_m5 [snap [expr {$core_west + $zone_x_share * $core_width}] $site_width]]
place_memory $zone $zone_x [expr {$core_north - $zone_height}] R0

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set phase [expr {([[$inst getBBox] yMin] - round($pin_phase * 1000)) % round($m4_pitch * 1000)}]
        if {$phase != 0} {
            error "[$inst getName] has its M4 pins $phase nm off the tracks"
        }
        if {[[$inst getBBox] xMin] % round($m5_pitch * 1000) == 0} {
            error "[$inst getName] has its pins on an M5 track"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
