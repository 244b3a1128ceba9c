# ============================================================================
# eco2_final.tcl : final views and timing of the recovered layout
# ============================================================================

source [file join [file dirname [info script]] eco2_load.tcl]

load_layout $build_dir/eco2.odb $::env(ECO2_START_SPEF)
set block [ord::get_db_block]

set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Kept thresholds
# ----------------------------------------------------------------------------

# Both starts build the clock-tree buffers and the synchroniser flip-flops
# below RVT, and the recovery must leave them so.
set moved {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master] || [string match ICG* $master]} {
        continue
    }
    if {[regexp {\.u_[a-z0-9_]*sync[0-9]*\.(first_stage|q)\$} $name]} {
        lappend moved "$name ($master)"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend moved "$name ($master)"
        }
    }
}
if {[llength $moved]} {
    error "kept cells moved to RVT: [join [lrange $moved 0 4] {, }]"
}
puts "ECO2 kept cells: no clock-tree buffer or synchroniser flip-flop is RVT"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The start's fillers and taps stay where they are, and the netlist leaves
# them out as the release's does.
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical_masters [$master getName] 1
    }
}

write_db  $final_dir/tdmr.odb
write_def $final_dir/tdmr.def
write_verilog -remove_cells [dict keys $physical_masters] $final_dir/tdmr.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# No wire moved, so the stage compares this extraction with the start's
# after the script.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_scene_slacks final

# ----------------------------------------------------------------------------
# Cells by threshold
# ----------------------------------------------------------------------------

set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
dict for {flavour count} $flavours {
    puts "ECO2 final cells $flavour $count"
}
