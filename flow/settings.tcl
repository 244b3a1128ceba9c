# ============================================================================
# settings.tcl : layout settings of tdmr by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set site         asap7sc7p5t
set site_width   0.054
set row_height   0.270
set tap_cell     TAPCELL_ASAP7_75t_L

set memory_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# The speed grade (FLOW_GRADE of the Makefile): empty for the 850 MHz
# block, 1ghz for the 1.0 GHz grade.
set grade ""
if {[info exists ::env(FLOW_GRADE)]} {
    set grade $::env(FLOW_GRADE)
}
if {$grade ni {"" 1ghz}} {
    error "FLOW_GRADE is empty or 1ghz, not $grade"
}

# Logic and flip-flops in LVT at the slow corner. The RVT buffer and
# sequential views give the ports' driving cell and the clock gate that the
# RTL instantiates. The 1.0 GHz grade may also use SLVT logic cells, which
# come after LVT so that LVT stays the default. The memories come last,
# because the first library sets the units.
set liberty_names {
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
}
if {$grade eq "1ghz"} {
    lappend liberty_names \
        asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
}
lappend liberty_names \
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set liberty_files {}
foreach name $liberty_names {
    lappend liberty_files $lib_dir/$name
}
foreach master $memory_masters {
    lappend liberty_files $lib_dir/$master.lib
}

set lef_files [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
if {$grade eq "1ghz"} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach master $memory_masters {
    lappend lef_files $lef_dir/$master.lef
}

# No scan twin for DFFHQx4, no asynchronous controls or latches, no scan or
# gating cells but those placed on purpose, no RVT for new logic, and none
# of the weak cells whose pins crowd M1.
set dont_use_cells {
    *_ASAP7_75t_R
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed. Its core is the one that 53% utilization gave for
# the frozen scan-inserted netlist of release 1.0 at 1.25:1, 49 groups of
# eight rows high: 132.516 x 105.840 um, a die of 133.596 x 106.920 um with
# the margins below. A later netlist moves the utilization, which the
# floorplan check holds to 53 +/- 1%, and not the die.
set core_width        132.516
set core_height       105.840
set core_margin_x     0.540
set core_margin_y     0.540
set min_channel       14.0
set macro_halo        2.0
set survivor_gap      16.0
set delay_gap         16.0
set zone_x_share      0.50

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_corner_keepout   5.0

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_distance 25

set rail_width    0.018
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      5.4
set m7_width      0.544
set m7_spacing    0.480
set m7_pitch      10.8
set m7_cut_pitch  0.078

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_cell_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set channel_chains 14
set fabric_chains  2

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.62
set global_route_adjustment 0.25
