# ============================================================================
# thresholds.tcl : Liberty of every threshold voltage, for the recovery
# ============================================================================

# The layout stages read only the flavours that they may use. The leakage
# recovery of release 1.3 moves cells to RVT, so its stages, and the views
# and checks of its levels, read the SS views of all three flavours when
# FLOW_THRESHOLDS is "all". LVT stays first, so the units are unchanged,
# and the memories keep their place behind the cells.
set threshold_flavours {LVT RVT SLVT}
set threshold_classes  {AO INVBUF OA SEQ SIMPLE}

set threshold_liberty_files {}
foreach flavour $threshold_flavours {
    foreach class $threshold_classes {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${class}_${flavour}_SS_nldm_*.lib*]]
        if {[llength $found] != 1} {
            error "expected one SS view of $class $flavour, found [llength $found]"
        }
        lappend threshold_liberty_files [lindex $found 0]
    }
}
foreach master $memory_masters {
    lappend threshold_liberty_files $lib_dir/$master.lib
}

set threshold_lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
    lappend threshold_lef_files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $memory_masters {
    lappend threshold_lef_files $lef_dir/$master.lef
}

if {[info exists ::env(FLOW_THRESHOLDS)] && $::env(FLOW_THRESHOLDS) eq "all"} {
    set liberty_files $threshold_liberty_files
    set lef_files     $threshold_lef_files
}
