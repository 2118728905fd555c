# ============================================================================
# image.tcl  Picture of the placed design
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
# The placed design by default; IMAGE_DEF and IMAGE_PNG name another.
set image_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$flow_dir/6_placed.def"}]
set image_png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$report_dir/6_placed.png"}]
set image_resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
read_def $image_def

file mkdir [file dirname $image_png]
# Cells and macros only: the supply straps would hide the placement.
save_image -resolution $image_resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Layers/V1 false} \
    $image_png
