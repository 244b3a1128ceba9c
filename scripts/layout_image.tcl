# ============================================================================
# layout_image.tcl : picture of a placed or routed DEF
# ============================================================================

# openroad -exit scripts/layout_image.tcl, with DEF and IMAGE in the
# environment and QT_QPA_PLATFORM=offscreen.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

# Cells and memories show through when the grid is left out.
save_image -resolution 0.08 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
