# ============================================================================
# picture.tcl : small picture of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)

# A coarse pixel keeps the file small enough to commit. The supply grid is
# left out, so that cells, memories and signal wires show through.
save_image -resolution 0.32 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
