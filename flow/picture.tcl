# ==============================================================================
# picture.tcl : images of a placed stage
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage 5_detail_place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
    set stage $::env(FLOW_PICTURE_STAGE)
}

foreach lef $flow(lefs) {
    read_lef $lef
}
read_def [file join $flow(results) $stage.def]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

save_image -resolution 2 [file join $flow(reports) power_grid.png]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The grid is hidden here, because its straps would cover the cells. Display
# options stay set once given, so this image comes last.
save_image -resolution 2 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    [file join $flow(reports) placed.png]
