# ==============================================================================
# final_picture.tcl : small image of the routed block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

foreach lef $flow(lefs) {
    read_lef $lef
}
read_def [file join $flow(results) final.def]

# The supply straps on TopMetal1 would hide the signal layers below them, and
# the macro names are cut short at this size.
save_image -resolution $finish(picture_resolution) \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Misc/Instances/Names false} \
    [file join $flow(reports) final.png]
